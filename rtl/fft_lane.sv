// Radix-2^2 SDF transform lane
module fft_lane #(
  parameter int IN_W     = 4,
  parameter int IN_SHIFT = 2,
  parameter int S1_W     = 7,
  parameter int S2_W     = 8,
  parameter int T1_W     = 9,
  parameter int S3_W     = 10,
  parameter int S4_W     = 11,
  parameter int T2_W     = 11,
  parameter int S5_W     = 12
) (
  input  logic                   clk,
  input  logic signed [IN_W-1:0] in_re,
  input  logic signed [IN_W-1:0] in_im,
  input  logic                   s1_second,
  input  logic                   s2_second,
  input  logic                   s2_rotate,
  input  logic signed [9:0]      tw1_re,
  input  logic signed [9:0]      tw1_im,
  input  logic                   s3_second,
  input  logic                   s4_second,
  input  logic                   s4_rotate,
  input  logic [1:0]             tw2_sel,
  input  logic                   s5_second,
  output logic signed [S5_W-1:0] out_re,
  output logic signed [S5_W-1:0] out_im
);

  // Input register
  logic signed [IN_W-1:0] x_re;
  logic signed [IN_W-1:0] x_im;

  always_ff @(posedge clk) begin
    x_re <= in_re;
    x_im <= in_im;
  end

  // Stage 1, span 16
  logic signed [S1_W-1:0] s1_line_re [16];
  logic signed [S1_W-1:0] s1_line_im [16];
  logic signed [S1_W-1:0] s1_a_re;
  logic signed [S1_W-1:0] s1_a_im;
  logic signed [S1_W-1:0] s1_b_re;
  logic signed [S1_W-1:0] s1_b_im;
  logic signed [S1_W-1:0] s1_re;
  logic signed [S1_W-1:0] s1_im;

  assign s1_a_re = s1_line_re[15];
  assign s1_a_im = s1_line_im[15];
  assign s1_b_re = S1_W'(x_re) <<< IN_SHIFT;
  assign s1_b_im = S1_W'(x_im) <<< IN_SHIFT;

  always_ff @(posedge clk) begin
    s1_line_re[0] <= s1_second ? s1_a_re - s1_b_re : s1_b_re;
    s1_line_im[0] <= s1_second ? s1_a_im - s1_b_im : s1_b_im;
    for (int i = 1; i < 16; i++) begin
      s1_line_re[i] <= s1_line_re[i-1];
      s1_line_im[i] <= s1_line_im[i-1];
    end
    s1_re <= s1_second ? s1_a_re + s1_b_re : s1_a_re;
    s1_im <= s1_second ? s1_a_im + s1_b_im : s1_a_im;
  end

  // Stage 2, span 8, -j on the upper half
  logic signed [S2_W-1:0] s2_line_re [8];
  logic signed [S2_W-1:0] s2_line_im [8];
  logic signed [S2_W-1:0] s2_a_re;
  logic signed [S2_W-1:0] s2_a_im;
  logic signed [S2_W-1:0] s2_b_re;
  logic signed [S2_W-1:0] s2_b_im;
  logic signed [S2_W-1:0] s2_re;
  logic signed [S2_W-1:0] s2_im;

  assign s2_a_re = s2_line_re[7];
  assign s2_a_im = s2_line_im[7];
  assign s2_b_re = s2_rotate ? S2_W'(s1_im) : S2_W'(s1_re);
  assign s2_b_im = s2_rotate ? -S2_W'(s1_re) : S2_W'(s1_im);

  always_ff @(posedge clk) begin
    s2_line_re[0] <= s2_second ? s2_a_re - s2_b_re : S2_W'(s1_re);
    s2_line_im[0] <= s2_second ? s2_a_im - s2_b_im : S2_W'(s1_im);
    for (int i = 1; i < 8; i++) begin
      s2_line_re[i] <= s2_line_re[i-1];
      s2_line_im[i] <= s2_line_im[i-1];
    end
    s2_re <= s2_second ? s2_a_re + s2_b_re : s2_a_re;
    s2_im <= s2_second ? s2_a_im + s2_b_im : s2_a_im;
  end

  // Twiddle 1
  logic signed [T1_W-1:0] t1_re;
  logic signed [T1_W-1:0] t1_im;

  complex_mult #(
    .IN_W  (S2_W),
    .OUT_W (T1_W)
  ) u_twiddle_1 (
    .clk  (clk),
    .a_re (s2_re),
    .a_im (s2_im),
    .w_re (tw1_re),
    .w_im (tw1_im),
    .p_re (t1_re),
    .p_im (t1_im)
  );

  // Stage 3, span 4
  logic signed [S3_W-1:0] s3_line_re [4];
  logic signed [S3_W-1:0] s3_line_im [4];
  logic signed [S3_W-1:0] s3_a_re;
  logic signed [S3_W-1:0] s3_a_im;
  logic signed [S3_W-1:0] s3_b_re;
  logic signed [S3_W-1:0] s3_b_im;
  logic signed [S3_W-1:0] s3_re;
  logic signed [S3_W-1:0] s3_im;

  assign s3_a_re = s3_line_re[3];
  assign s3_a_im = s3_line_im[3];
  assign s3_b_re = S3_W'(t1_re);
  assign s3_b_im = S3_W'(t1_im);

  always_ff @(posedge clk) begin
    s3_line_re[0] <= s3_second ? s3_a_re - s3_b_re : s3_b_re;
    s3_line_im[0] <= s3_second ? s3_a_im - s3_b_im : s3_b_im;
    for (int i = 1; i < 4; i++) begin
      s3_line_re[i] <= s3_line_re[i-1];
      s3_line_im[i] <= s3_line_im[i-1];
    end
    s3_re <= s3_second ? s3_a_re + s3_b_re : s3_a_re;
    s3_im <= s3_second ? s3_a_im + s3_b_im : s3_a_im;
  end

  // Stage 4, span 2, -j on odd blocks
  logic signed [S4_W-1:0] s4_line_re [2];
  logic signed [S4_W-1:0] s4_line_im [2];
  logic signed [S4_W-1:0] s4_a_re;
  logic signed [S4_W-1:0] s4_a_im;
  logic signed [S4_W-1:0] s4_b_re;
  logic signed [S4_W-1:0] s4_b_im;
  logic signed [S4_W-1:0] s4_re;
  logic signed [S4_W-1:0] s4_im;

  assign s4_a_re = s4_line_re[1];
  assign s4_a_im = s4_line_im[1];
  assign s4_b_re = s4_rotate ? S4_W'(s3_im) : S4_W'(s3_re);
  assign s4_b_im = s4_rotate ? -S4_W'(s3_re) : S4_W'(s3_im);

  always_ff @(posedge clk) begin
    s4_line_re[0] <= s4_second ? s4_a_re - s4_b_re : S4_W'(s3_re);
    s4_line_im[0] <= s4_second ? s4_a_im - s4_b_im : S4_W'(s3_im);
    s4_line_re[1] <= s4_line_re[0];
    s4_line_im[1] <= s4_line_im[0];
    s4_re <= s4_second ? s4_a_re + s4_b_re : s4_a_re;
    s4_im <= s4_second ? s4_a_im + s4_b_im : s4_a_im;
  end

  // Twiddle 2, W8 only
  // The four W8 twiddles are 1, -j and +-181 (1 -+ j) / 256, so the general
  // multiplier is replaced by a sum or difference and one constant multiply.
  // The result is the same as the table multiply, rounding included.
  localparam int ROT_W  = S4_W + 1;
  localparam int PROD_W = ROT_W + 9;

  logic signed [ROT_W-1:0]  rot_re;
  logic signed [ROT_W-1:0]  rot_im;
  logic                     rot_scale;
  logic signed [T2_W-1:0]   t2_re;
  logic signed [T2_W-1:0]   t2_im;
  logic signed [9:0]        w8_re;

  // The rounded-away bits, the headroom and the imaginary part of W[4] are
  // left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [9:0]        w8_im;
  logic signed [PROD_W-1:0] prod_re;
  logic signed [PROD_W-1:0] prod_im;
  /* verilator lint_on UNUSEDSIGNAL */

  fft_twiddle u_w8 (
    .exponent (5'd4),
    .w_re     (w8_re),
    .w_im     (w8_im)
  );

  // Select the rotation for W[4 * tw2_sel]
  always_ff @(posedge clk) begin
    case (tw2_sel)
      2'd0: begin
        rot_re <= ROT_W'(s4_re);
        rot_im <= ROT_W'(s4_im);
      end
      2'd1: begin
        rot_re <= ROT_W'(s4_re) + ROT_W'(s4_im);
        rot_im <= ROT_W'(s4_im) - ROT_W'(s4_re);
      end
      2'd2: begin
        rot_re <= ROT_W'(s4_im);
        rot_im <= -ROT_W'(s4_re);
      end
      default: begin
        rot_re <= ROT_W'(s4_im) - ROT_W'(s4_re);
        rot_im <= -ROT_W'(s4_re) - ROT_W'(s4_im);
      end
    endcase
    rot_scale <= tw2_sel[0];
  end

  // Scale by 181 and round half up
  assign prod_re = PROD_W'(rot_re) * PROD_W'(w8_re) + PROD_W'(128);
  assign prod_im = PROD_W'(rot_im) * PROD_W'(w8_re) + PROD_W'(128);

  always_ff @(posedge clk) begin
    t2_re <= rot_scale ? prod_re[8 +: T2_W] : T2_W'(rot_re);
    t2_im <= rot_scale ? prod_im[8 +: T2_W] : T2_W'(rot_im);
  end

  // Stage 5, span 1
  logic signed [S5_W-1:0] s5_line_re;
  logic signed [S5_W-1:0] s5_line_im;
  logic signed [S5_W-1:0] s5_b_re;
  logic signed [S5_W-1:0] s5_b_im;

  assign s5_b_re = S5_W'(t2_re);
  assign s5_b_im = S5_W'(t2_im);

  always_ff @(posedge clk) begin
    s5_line_re <= s5_second ? s5_line_re - s5_b_re : s5_b_re;
    s5_line_im <= s5_second ? s5_line_im - s5_b_im : s5_b_im;
    out_re     <= s5_second ? s5_line_re + s5_b_re : s5_line_re;
    out_im     <= s5_second ? s5_line_im + s5_b_im : s5_line_im;
  end

endmodule
