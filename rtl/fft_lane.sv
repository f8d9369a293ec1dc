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
  input  logic                   s1_second_next,
  input  logic                   s2_second_next,
  input  logic                   s2_rotate_next,
  input  logic signed [9:0]      tw1_re_next,
  input  logic signed [9:0]      tw1_im_next,
  input  logic                   s3_second_next,
  input  logic                   s4_second_next,
  input  logic                   s4_rotate_next,
  input  logic [1:0]             tw2_sel_next,
  input  logic                   s5_second_next,
  output logic signed [S5_W-1:0] out_re,
  output logic signed [S5_W-1:0] out_im
);

  // Stage controls
  // The controls arrive one cycle early and are registered here, once for the
  // real and once for the imaginary part. A shared select that steers every bit
  // of both lanes needs a buffer tree that does not fit in the adder's cycle.
  logic       s1_second_re;
  logic       s1_second_im;
  logic       s2_second_re;
  logic       s2_second_im;
  logic       s2_rotate_re;
  logic       s2_rotate_im;
  logic       s3_second_re;
  logic       s3_second_im;
  logic       s4_second_re;
  logic       s4_second_im;
  logic       s4_rotate_re;
  logic       s4_rotate_im;
  logic [1:0] tw2_sel_re;
  logic [1:0] tw2_sel_im;
  logic       s5_second_re;
  logic       s5_second_im;

  always_ff @(posedge clk) begin
    s1_second_re <= s1_second_next;
    s1_second_im <= s1_second_next;
    s2_second_re <= s2_second_next;
    s2_second_im <= s2_second_next;
    s2_rotate_re <= s2_rotate_next;
    s2_rotate_im <= s2_rotate_next;
    s3_second_re <= s3_second_next;
    s3_second_im <= s3_second_next;
    s4_second_re <= s4_second_next;
    s4_second_im <= s4_second_next;
    s4_rotate_re <= s4_rotate_next;
    s4_rotate_im <= s4_rotate_next;
    tw2_sel_re   <= tw2_sel_next;
    tw2_sel_im   <= tw2_sel_next;
    s5_second_re <= s5_second_next;
    s5_second_im <= s5_second_next;
  end

  // Stage 1, span 16
  // The inputs come straight from the source unit's output registers.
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
  assign s1_b_re = S1_W'(in_re) <<< IN_SHIFT;
  assign s1_b_im = S1_W'(in_im) <<< IN_SHIFT;

  always_ff @(posedge clk) begin
    s1_line_re[0] <= s1_second_re ? s1_a_re - s1_b_re : s1_b_re;
    s1_line_im[0] <= s1_second_im ? s1_a_im - s1_b_im : s1_b_im;
    for (int i = 1; i < 16; i++) begin
      s1_line_re[i] <= s1_line_re[i-1];
      s1_line_im[i] <= s1_line_im[i-1];
    end
    s1_re <= s1_second_re ? s1_a_re + s1_b_re : s1_a_re;
    s1_im <= s1_second_im ? s1_a_im + s1_b_im : s1_a_im;
  end

  // Stage 2, span 8, -j on the upper half
  // The imaginary part of -j b is taken by choosing between a sum and a difference, to keep the negation
  // out of the adder's carry path.
  logic signed [S2_W-1:0] s2_line_re [8];
  logic signed [S2_W-1:0] s2_line_im [8];
  logic signed [S2_W-1:0] s2_a_re;
  logic signed [S2_W-1:0] s2_a_im;
  logic signed [S2_W-1:0] s2_b_re;
  logic signed [S2_W-1:0] s2_re;
  logic signed [S2_W-1:0] s2_im;

  assign s2_a_re = s2_line_re[7];
  assign s2_a_im = s2_line_im[7];
  assign s2_b_re = s2_rotate_re ? S2_W'(s1_im) : S2_W'(s1_re);

  always_ff @(posedge clk) begin
    s2_line_re[0] <= s2_second_re ? s2_a_re - s2_b_re : S2_W'(s1_re);
    if (!s2_second_im) begin
      s2_line_im[0] <= S2_W'(s1_im);
    end else if (s2_rotate_im) begin
      s2_line_im[0] <= s2_a_im + S2_W'(s1_re);
    end else begin
      s2_line_im[0] <= s2_a_im - S2_W'(s1_im);
    end
    for (int i = 1; i < 8; i++) begin
      s2_line_re[i] <= s2_line_re[i-1];
      s2_line_im[i] <= s2_line_im[i-1];
    end
    s2_re <= s2_second_re ? s2_a_re + s2_b_re : s2_a_re;
    if (!s2_second_im) begin
      s2_im <= s2_a_im;
    end else if (s2_rotate_im) begin
      s2_im <= s2_a_im - S2_W'(s1_re);
    end else begin
      s2_im <= s2_a_im + S2_W'(s1_im);
    end
  end

  // Twiddle 1
  logic signed [T1_W-1:0] t1_re;
  logic signed [T1_W-1:0] t1_im;

  complex_mult #(
    .IN_W  (S2_W),
    .OUT_W (T1_W)
  ) u_twiddle_1 (
    .clk       (clk),
    .a_re      (s2_re),
    .a_im      (s2_im),
    .w_re_next (tw1_re_next),
    .w_im_next (tw1_im_next),
    .p_re      (t1_re),
    .p_im      (t1_im)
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
    s3_line_re[0] <= s3_second_re ? s3_a_re - s3_b_re : s3_b_re;
    s3_line_im[0] <= s3_second_im ? s3_a_im - s3_b_im : s3_b_im;
    for (int i = 1; i < 4; i++) begin
      s3_line_re[i] <= s3_line_re[i-1];
      s3_line_im[i] <= s3_line_im[i-1];
    end
    s3_re <= s3_second_re ? s3_a_re + s3_b_re : s3_a_re;
    s3_im <= s3_second_im ? s3_a_im + s3_b_im : s3_a_im;
  end

  // Stage 4, span 2, -j on odd blocks
  logic signed [S4_W-1:0] s4_line_re [2];
  logic signed [S4_W-1:0] s4_line_im [2];
  logic signed [S4_W-1:0] s4_a_re;
  logic signed [S4_W-1:0] s4_a_im;
  logic signed [S4_W-1:0] s4_b_re;
  logic signed [S4_W-1:0] s4_re;
  logic signed [S4_W-1:0] s4_im;

  assign s4_a_re = s4_line_re[1];
  assign s4_a_im = s4_line_im[1];
  assign s4_b_re = s4_rotate_re ? S4_W'(s3_im) : S4_W'(s3_re);

  always_ff @(posedge clk) begin
    s4_line_re[0] <= s4_second_re ? s4_a_re - s4_b_re : S4_W'(s3_re);
    if (!s4_second_im) begin
      s4_line_im[0] <= S4_W'(s3_im);
    end else if (s4_rotate_im) begin
      s4_line_im[0] <= s4_a_im + S4_W'(s3_re);
    end else begin
      s4_line_im[0] <= s4_a_im - S4_W'(s3_im);
    end
    s4_line_re[1] <= s4_line_re[0];
    s4_line_im[1] <= s4_line_im[0];
    s4_re <= s4_second_re ? s4_a_re + s4_b_re : s4_a_re;
    if (!s4_second_im) begin
      s4_im <= s4_a_im;
    end else if (s4_rotate_im) begin
      s4_im <= s4_a_im - S4_W'(s3_re);
    end else begin
      s4_im <= s4_a_im + S4_W'(s3_im);
    end
  end

  // Twiddle 2, W8 only
  // The four W8 twiddles are 1, -j and +-181 (1 -+ j) / 256, so the general
  // multiplier is replaced by a sum or difference and one constant multiply.
  // The result is the same as the table multiply, rounding included.
  localparam int ROT_W    = S4_W + 1;
  localparam int COARSE_W = ROT_W + 4;
  localparam int SUM_W    = ROT_W + 5;

  logic signed [ROT_W-1:0]    rot_re;
  logic signed [ROT_W-1:0]    rot_im;
  logic                       rot_scale_re;
  logic                       rot_scale_im;
  logic signed [COARSE_W-1:0] coarse_re;
  logic signed [COARSE_W-1:0] coarse_im;
  logic signed [ROT_W-1:0]    fine_re;
  logic signed [ROT_W-1:0]    fine_im;
  logic signed [T2_W-1:0]     t2_re;
  logic signed [T2_W-1:0]     t2_im;

  // Select the rotation for W[4 * tw2_sel]
  always_ff @(posedge clk) begin
    case (tw2_sel_re)
      2'd0:    rot_re <= ROT_W'(s4_re);
      2'd1:    rot_re <= ROT_W'(s4_re) + ROT_W'(s4_im);
      2'd2:    rot_re <= ROT_W'(s4_im);
      default: rot_re <= ROT_W'(s4_im) - ROT_W'(s4_re);
    endcase
    case (tw2_sel_im)
      2'd0:    rot_im <= ROT_W'(s4_im);
      2'd1:    rot_im <= ROT_W'(s4_im) - ROT_W'(s4_re);
      2'd2:    rot_im <= -ROT_W'(s4_re);
      default: rot_im <= -ROT_W'(s4_re) - ROT_W'(s4_im);
    endcase
    rot_scale_re <= tw2_sel_re[0];
    rot_scale_im <= tw2_sel_im[0];
  end

  // Split the scaled value in two parts
  // 181 x + 128 is taken as 16 (11 x) plus 5 x + 128, and 256 x + 128 for the
  // unscaled rotations as 16 (16 x) plus 128. Both parts are kept in units of
  // 16: the fine part's low four bits cannot carry into the result, so they are
  // dropped here.
  function automatic logic signed [COARSE_W-1:0] coarse_part(input logic signed [ROT_W-1:0] x,
                                                            input logic scale);
    logic signed [COARSE_W-1:0] wide;
    wide = COARSE_W'(x);
    return scale ? (wide <<< 3) + (wide <<< 1) + wide : wide <<< 4;
  endfunction

  function automatic logic signed [ROT_W-1:0] fine_part(input logic signed [ROT_W-1:0] x,
                                                       input logic scale);
    logic signed [COARSE_W-1:0] wide;
    wide = scale ? (COARSE_W'(x) <<< 2) + COARSE_W'(x) + COARSE_W'(128) : COARSE_W'(128);
    return ROT_W'(wide >>> 4);
  endfunction

  always_ff @(posedge clk) begin
    coarse_re <= coarse_part(rot_re, rot_scale_re);
    coarse_im <= coarse_part(rot_im, rot_scale_im);
    fine_re   <= fine_part(rot_re, rot_scale_re);
    fine_im   <= fine_part(rot_im, rot_scale_im);
  end

  // Add the parts and drop the fraction
  // The low bits and the headroom of the sums are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = SUM_W'(coarse_re) + SUM_W'(fine_re);
  assign sum_im = SUM_W'(coarse_im) + SUM_W'(fine_im);

  always_ff @(posedge clk) begin
    t2_re <= sum_re[4 +: T2_W];
    t2_im <= sum_im[4 +: T2_W];
  end

  // Stage 5, span 1
  logic signed [S5_W-1:0] s5_line_re;
  logic signed [S5_W-1:0] s5_line_im;
  logic signed [S5_W-1:0] s5_b_re;
  logic signed [S5_W-1:0] s5_b_im;

  assign s5_b_re = S5_W'(t2_re);
  assign s5_b_im = S5_W'(t2_im);

  always_ff @(posedge clk) begin
    s5_line_re <= s5_second_re ? s5_line_re - s5_b_re : s5_b_re;
    s5_line_im <= s5_second_im ? s5_line_im - s5_b_im : s5_b_im;
    out_re     <= s5_second_re ? s5_line_re + s5_b_re : s5_line_re;
    out_im     <= s5_second_im ? s5_line_im + s5_b_im : s5_line_im;
  end

endmodule
