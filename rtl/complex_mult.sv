// Complex twiddle multiplier
module complex_mult #(
  parameter int IN_W  = 8,
  parameter int OUT_W = 9
) (
  input  logic                    clk,
  input  logic signed [IN_W-1:0]  a_re,
  input  logic signed [IN_W-1:0]  a_im,
  input  logic signed [9:0]       w_re_next,
  input  logic signed [9:0]       w_im_next,
  output logic signed [OUT_W-1:0] p_re,
  output logic signed [OUT_W-1:0] p_im
);

  localparam int HIGH_W = IN_W + 5;
  localparam int LOW_W  = IN_W + 6;
  localparam int SUM_W  = IN_W + 10;

  // Register the twiddle for each product
  // The twiddle arrives one cycle ahead of the data, and each product takes its
  // own copy. A single register for all products of both lanes needed a buffer
  // tree ahead of the multipliers.
  logic signed [9:0] re_re_w;
  logic signed [9:0] im_im_w;
  logic signed [9:0] re_im_w;
  logic signed [9:0] im_re_w;

  always_ff @(posedge clk) begin
    re_re_w <= w_re_next;
    im_im_w <= w_im_next;
    re_im_w <= w_im_next;
    im_re_w <= w_re_next;
  end

  // Split each twiddle into a signed high part and an unsigned low part.
  // The products are then 5 bits deep and fit one stage at the slow corner.
  logic signed [4:0] re_re_w_high;
  logic signed [4:0] im_im_w_high;
  logic signed [4:0] re_im_w_high;
  logic signed [4:0] im_re_w_high;
  logic signed [5:0] re_re_w_low;
  logic signed [5:0] im_im_w_low;
  logic signed [5:0] re_im_w_low;
  logic signed [5:0] im_re_w_low;

  assign re_re_w_high = re_re_w[9:5];
  assign im_im_w_high = im_im_w[9:5];
  assign re_im_w_high = re_im_w[9:5];
  assign im_re_w_high = im_re_w[9:5];
  assign re_re_w_low  = {1'b0, re_re_w[4:0]};
  assign im_im_w_low  = {1'b0, im_im_w[4:0]};
  assign re_im_w_low  = {1'b0, re_im_w[4:0]};
  assign im_re_w_low  = {1'b0, im_re_w[4:0]};

  // Partial products
  logic signed [HIGH_W-1:0] re_re_high;
  logic signed [HIGH_W-1:0] im_im_high;
  logic signed [HIGH_W-1:0] re_im_high;
  logic signed [HIGH_W-1:0] im_re_high;
  logic signed [LOW_W-1:0]  re_re_low;
  logic signed [LOW_W-1:0]  im_im_low;
  logic signed [LOW_W-1:0]  re_im_low;
  logic signed [LOW_W-1:0]  im_re_low;

  always_ff @(posedge clk) begin
    re_re_high <= a_re * re_re_w_high;
    im_im_high <= a_im * im_im_w_high;
    re_im_high <= a_re * re_im_w_high;
    im_re_high <= a_im * im_re_w_high;
    re_re_low  <= a_re * re_re_w_low;
    im_im_low  <= a_im * im_im_w_low;
    re_im_low  <= a_re * re_im_w_low;
    im_re_low  <= a_im * im_re_w_low;
  end

  // Combine, round half up
  // The bits below the rounding point and the headroom above the bound of
  // the output are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_re = ((SUM_W'(re_re_high) - SUM_W'(im_im_high)) <<< 5)
                + SUM_W'(re_re_low) - SUM_W'(im_im_low) + SUM_W'(128);
  assign sum_im = ((SUM_W'(re_im_high) + SUM_W'(im_re_high)) <<< 5)
                + SUM_W'(re_im_low) + SUM_W'(im_re_low) + SUM_W'(128);

  always_ff @(posedge clk) begin
    p_re <= sum_re[8 +: OUT_W];
    p_im <= sum_im[8 +: OUT_W];
  end

endmodule
