// Column transform
module col_fft #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  output logic                          slot_next,
  input  logic                          in_valid,
  input  logic                          in_sof,
  input  logic                          in_eof,
  input  logic [4:0]                    in_tag,
  input  logic [3:0]                    in_pair,
  input  logic                          in_odd,
  input  logic signed [LANES-1:0][11:0] in_re,
  input  logic signed [LANES-1:0][11:0] in_im,
  output logic                          out_valid,
  output logic                          out_sof,
  output logic                          out_eof,
  output logic [4:0]                    out_tag,
  output logic [8:0]                    out_index,
  output logic                          out_odd,
  output logic signed [LANES-1:0][15:0] out_re,
  output logic signed [LANES-1:0][15:0] out_im
);

  // Slot counter, the position of the point at the inputs
  // The column slot starts 15 cycles after the row slot. With the row latency of 41 cycles this puts the first
  // column slot after a frame's last row block early enough that the corner-turn costs no throughput at L = 2.
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot      <= 5'd15;
      slot_next <= 1'b0;
    end else begin
      slot      <= slot + 5'd1;
      slot_next <= slot == 5'd30;
    end
  end

  // Stage controls
  // Each lane registers its own copy, so these are set one cycle early.
  logic       s1_second;
  logic       s2_second;
  logic       s2_rotate;
  logic [4:0] tw1_exponent;
  logic       s3_second;
  logic       s4_second;
  logic       s4_rotate;
  logic [1:0] tw2_sel;
  logic       s5_second;
  logic [4:0] out_position;

  // Each position is the slot less the pipeline depth ahead of the stage, plus
  // one for each control register on the way (three for the twiddle), modulo
  // 32. Each control uses only some bits of its position.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] s1_position;
  logic [4:0] s2_position;
  logic [4:0] tw1_position;
  logic [4:0] s3_position;
  logic [4:0] s4_position;
  logic [4:0] tw2_position;
  logic [4:0] s5_position;
  /* verilator lint_on UNUSEDSIGNAL */

  assign s1_position  = slot + 5'd2;
  assign s2_position  = slot - 5'd15;
  assign tw1_position = slot - 5'd23;
  assign s3_position  = slot - 5'd26;
  assign s4_position  = slot + 5'd1;
  assign tw2_position = slot - 5'd2;
  assign s5_position  = slot - 5'd5;

  always_ff @(posedge clk) begin
    s1_second    <= s1_position[4];
    s2_second    <= s2_position[3];
    s2_rotate    <= s2_position[4];
    tw1_exponent <= 5'(tw1_position[2:0] * {tw1_position[3], tw1_position[4]});
    s3_second    <= s3_position[2];
    s4_second    <= s4_position[1];
    s4_rotate    <= s4_position[2];
    tw2_sel      <= tw2_position[0] ? {tw2_position[1], tw2_position[2]} : 2'd0;
    s5_second    <= s5_position[0];
    out_position <= slot - 5'd8;
  end

  // Twiddle 1 lookup, shared by the lanes
  logic signed [9:0] tw1_table_re;
  logic signed [9:0] tw1_table_im;
  logic signed [9:0] tw1_re;
  logic signed [9:0] tw1_im;

  fft_twiddle u_twiddle (
    .exponent (tw1_exponent),
    .w_re     (tw1_table_re),
    .w_im     (tw1_table_im)
  );

  always_ff @(posedge clk) begin
    tw1_re <= tw1_table_re;
    tw1_im <= tw1_table_im;
  end

  // Lanes
  // Column inputs stay within +-638 (the row outputs of 4-bit samples with
  // grid columns 16 to 31 zero) and rows 16 to 31 are zero. The stage widths
  // below hold for exactly that range.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [14:0] lane_re;
    logic signed [14:0] lane_im;

    fft_lane #(
      .IN_W     (12),
      .IN_SHIFT (0),
      .S1_W     (12),
      .S2_W     (12),
      .T1_W     (12),
      .S3_W     (13),
      .S4_W     (14),
      .T2_W     (14),
      .S5_W     (15)
    ) u_lane (
      .clk            (clk),
      .in_re          (in_re[lane]),
      .in_im          (in_im[lane]),
      .s1_second_next (s1_second),
      .s2_second_next (s2_second),
      .s2_rotate_next (s2_rotate),
      .tw1_re_next    (tw1_re),
      .tw1_im_next    (tw1_im),
      .s3_second_next (s3_second),
      .s4_second_next (s4_second),
      .s4_rotate_next (s4_rotate),
      .tw2_sel_next   (tw2_sel),
      .s5_second_next (s5_second),
      .out_re         (lane_re),
      .out_im         (lane_im)
    );

    assign out_re[lane] = 16'(lane_re);
    assign out_im[lane] = 16'(lane_im);

    // Check the input range
    logic signed [11:0] check_re;
    logic signed [11:0] check_im;

    assign check_re = in_re[lane];
    assign check_im = in_im[lane];

    always_ff @(posedge clk) begin
      if (!rst && in_valid && slot[4]) begin
        upper_rows_zero : assert (check_re == '0 && check_im == '0);
      end
      if (!rst && in_valid && !slot[4]) begin
        lower_rows_in_range : assert (check_re >= -12'sd638 && check_re <= 12'sd638
                                      && check_im >= -12'sd638 && check_im <= 12'sd638);
      end
    end
  end

  // Block sideband
  // A block's outputs start 41 cycles after its inputs, past the next slot
  // boundary, so the sideband waits in a second register in between.
  logic       head_valid;
  logic       head_sof;
  logic       head_eof;
  logic [4:0] head_tag;
  logic [3:0] head_pair;
  logic       head_odd;
  logic       wait_valid;
  logic       wait_sof;
  logic       wait_eof;
  logic [4:0] wait_tag;
  logic [3:0] wait_pair;
  logic       wait_odd;
  logic       block_eof;
  logic [3:0] out_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_sof   <= 1'b0;
      head_eof   <= 1'b0;
      wait_valid <= 1'b0;
      wait_sof   <= 1'b0;
      wait_eof   <= 1'b0;
      out_valid  <= 1'b0;
      out_sof    <= 1'b0;
      out_eof    <= 1'b0;
      block_eof  <= 1'b0;
    end else begin
      if (slot == 5'd0) begin
        head_valid <= in_valid;
        head_sof   <= in_valid & in_sof;
        wait_valid <= head_valid;
        wait_sof   <= head_sof;
        wait_eof   <= head_eof;
      end
      if (slot == 5'd31) begin
        head_eof <= in_valid & in_eof;
      end
      if (slot == 5'd8) begin
        out_valid <= wait_valid;
        block_eof <= wait_eof;
      end
      out_sof <= slot == 5'd8 && wait_sof;
      out_eof <= slot == 5'd7 && block_eof;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 5'd0) begin
      head_tag  <= in_tag;
      head_pair <= in_pair;
      head_odd  <= in_odd;
      wait_tag  <= head_tag;
      wait_pair <= head_pair;
      wait_odd  <= head_odd;
    end
    if (slot == 5'd8) begin
      out_tag  <= wait_tag;
      out_pair <= wait_pair;
      out_odd  <= wait_odd;
    end
  end

  assign out_index = {out_pair, out_position};

endmodule
