// Leakage correction

module correction #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          blk_rst,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic                          in_sof,
  input  logic                          in_eof,
  input  logic [4:0]                    in_tag,
  input  logic [8:0]                    in_index,
  input  logic                          in_odd,
  input  logic signed [LANES-1:0][15:0] x_re,
  input  logic signed [LANES-1:0][15:0] x_im,
  input  logic signed [LANES-1:0][15:0] y_re,
  input  logic signed [LANES-1:0][15:0] y_im,
  input  logic                          coef_wr,
  input  logic [8:0]                    coef_addr,
  input  logic [127:0]                  coef_data,
  input  logic                          swap_req,
  output logic                          swap_ack,
  input  logic                          swap_idle,
  output logic                          active_set,
  output logic                          clipped,
  output logic                          out_valid,
  output logic                          out_sof,
  output logic                          out_eof,
  output logic [4:0]                    out_tag,
  output logic [8:0]                    out_index,
  output logic                          out_odd,
  output logic signed [LANES-1:0][15:0] xc_re,
  output logic signed [LANES-1:0][15:0] xc_im,
  output logic signed [LANES-1:0][15:0] yc_re,
  output logic signed [LANES-1:0][15:0] yc_im
);

  localparam int DEPTH = 6;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_en;
  assign unused_scan_en = scan_en;
  /* verilator lint_on UNUSEDSIGNAL */

  // Coefficient set swap
  logic swap_take;
  logic read_set;

  assign swap_take = swap_req && !swap_ack && (swap_idle || (in_valid && in_sof && in_tag[4]));
  assign read_set  = active_set ^ swap_take;

  always_ff @(posedge clk) begin
    if (blk_rst) begin
      active_set <= 1'b0;
      swap_ack   <= 1'b0;
    end else if (swap_take) begin
      active_set <= !active_set;
      swap_ack   <= 1'b1;
    end else if (!swap_req) begin
      swap_ack <= 1'b0;
    end
  end

  // Macro select
  // Shadow writes go to the set that is not read in the same cycle, so a
  // swap and a write can never meet on one macro.
  logic [3:0] read_select;
  logic [3:0] write_select;

  for (genvar m = 0; m < 4; m++) begin : g_select
    assign read_select[m]  = in_valid && read_set == 1'(m / 2) && in_index[0] == 1'(m % 2);
    assign write_select[m] = coef_wr && read_set != 1'(m / 2) && coef_addr[0] == 1'(m % 2);
  end

  // Macro inputs and capture
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [127:0]      mem_wdata;
  logic [3:0][127:0] mem_rdata;
  logic [3:0][127:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= '0;
      mem_we <= '0;
    end else begin
      mem_ce <= read_select | write_select;
      mem_we <= write_select;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_wr) begin
      mem_wdata <= coef_data;
    end
    capture <= mem_rdata;
  end

  for (genvar m = 0; m < 4; m++) begin : g_port
    always_ff @(posedge clk) begin
      if (read_select[m] || write_select[m]) begin
        mem_addr[m] <= write_select[m] ? coef_addr[8:1] : in_index[8:1];
      end
    end
  end

  sram_256x128 u_ram_s0_p0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[0])
  );

  sram_256x128 u_ram_s0_p1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[1])
  );

  sram_256x128 u_ram_s1_p0 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[2])
  );

  sram_256x128 u_ram_s1_p1 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata),
    .rdata (mem_rdata[3])
  );

  // Sideband
  logic [DEPTH:1]      step_valid;
  logic [DEPTH:1]      step_sof;
  logic [DEPTH:1]      step_eof;
  logic [DEPTH:1][4:0] step_tag;
  logic [DEPTH:1][8:0] step_index;
  logic [DEPTH:1]      step_odd;
  logic [3:1][1:0]     step_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_sof   <= '0;
      step_eof   <= '0;
    end else begin
      step_valid <= {step_valid[DEPTH-1:1], in_valid};
      step_sof   <= {step_sof[DEPTH-1:1], in_valid && in_sof};
      step_eof   <= {step_eof[DEPTH-1:1], in_valid && in_eof};
    end
  end

  always_ff @(posedge clk) begin
    step_tag   <= {step_tag[DEPTH-1:1], in_tag};
    step_index <= {step_index[DEPTH-1:1], in_index};
    step_odd   <= {step_odd[DEPTH-1:1], in_odd};
    step_macro <= {step_macro[2:1], read_set, in_index[0]};
  end

  assign out_valid = step_valid[DEPTH];
  assign out_sof   = step_sof[DEPTH];
  assign out_eof   = step_eof[DEPTH];
  assign out_tag   = step_tag[DEPTH];
  assign out_index = step_index[DEPTH];
  assign out_odd   = step_odd[DEPTH];

  // Coefficient word of the pair
  logic [127:0] coef_word;

  assign coef_word = capture[step_macro[3]];

  // Products, sums and saturation per lane
  logic [LANES-1:0][3:0] lane_clip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] data_xr [1:3];
    logic signed [15:0] data_xi [1:3];
    logic signed [15:0] data_yr [1:3];
    logic signed [15:0] data_yi [1:3];
    logic        [63:0] field;

    // Delay the samples to the coefficient capture
    always_ff @(posedge clk) begin
      data_xr[1] <= x_re[lane];
      data_xi[1] <= x_im[lane];
      data_yr[1] <= y_re[lane];
      data_yi[1] <= y_im[lane];
      for (int k = 2; k <= 3; k++) begin
        data_xr[k] <= data_xr[k-1];
        data_xi[k] <= data_xi[k-1];
        data_yr[k] <= data_yr[k-1];
        data_yi[k] <= data_yi[k-1];
      end
    end

    if (LANES == 2) begin : g_pair
      assign field = coef_word[64*lane +: 64];
    end else begin : g_single
      assign field = step_odd[3] ? coef_word[127:64] : coef_word[63:0];
    end

    logic signed [7:0] jxx_re;
    logic signed [7:0] jxx_im;
    logic signed [7:0] jxy_re;
    logic signed [7:0] jxy_im;
    logic signed [7:0] jyx_re;
    logic signed [7:0] jyx_im;
    logic signed [7:0] jyy_re;
    logic signed [7:0] jyy_im;

    assign jxx_re = field[7:0];
    assign jxx_im = field[15:8];
    assign jxy_re = field[23:16];
    assign jxy_im = field[31:24];
    assign jyx_re = field[39:32];
    assign jyx_im = field[47:40];
    assign jyy_re = field[55:48];
    assign jyy_im = field[63:56];

    // Form the sixteen products
    logic signed [23:0] product [16];

    always_ff @(posedge clk) begin
      product[0]  <= jxx_re * data_xr[3];
      product[1]  <= jxx_im * data_xi[3];
      product[2]  <= jxy_re * data_yr[3];
      product[3]  <= jxy_im * data_yi[3];
      product[4]  <= jxx_re * data_xi[3];
      product[5]  <= jxx_im * data_xr[3];
      product[6]  <= jxy_re * data_yi[3];
      product[7]  <= jxy_im * data_yr[3];
      product[8]  <= jyx_re * data_xr[3];
      product[9]  <= jyx_im * data_xi[3];
      product[10] <= jyy_re * data_yr[3];
      product[11] <= jyy_im * data_yi[3];
      product[12] <= jyx_re * data_xi[3];
      product[13] <= jyx_im * data_xr[3];
      product[14] <= jyy_re * data_yi[3];
      product[15] <= jyy_im * data_yr[3];
    end

    // Sum with the rounding constant
    logic signed [25:0] total [4];

    always_ff @(posedge clk) begin
      total[0] <= 26'(product[0]) - 26'(product[1]) + 26'(product[2]) - 26'(product[3]) + 26'sd32;
      total[1] <= 26'(product[4]) + 26'(product[5]) + 26'(product[6]) + 26'(product[7]) + 26'sd32;
      total[2] <= 26'(product[8]) - 26'(product[9]) + 26'(product[10]) - 26'(product[11]) + 26'sd32;
      total[3] <= 26'(product[12]) + 26'(product[13]) + 26'(product[14]) + 26'(product[15]) + 26'sd32;
    end

    // Scale and saturate to 16 bits
    logic signed [15:0] result [4];

    for (genvar k = 0; k < 4; k++) begin : g_component
      logic signed [19:0] scaled;
      logic               high;
      logic               low;

      assign scaled = 20'(total[k] >>> 6);
      assign high   = scaled > 20'sd32767;
      assign low    = scaled < -20'sd32768;

      always_ff @(posedge clk) begin
        if (high) begin
          result[k] <= 16'sh7FFF;
        end else if (low) begin
          result[k] <= 16'sh8000;
        end else begin
          result[k] <= scaled[15:0];
        end
      end

      assign lane_clip[lane][k] = high || low;
    end

    assign xc_re[lane] = result[0];
    assign xc_im[lane] = result[1];
    assign yc_re[lane] = result[2];
    assign yc_im[lane] = result[3];
  end

  // Clip pulse with the corrected pair
  always_ff @(posedge clk) begin
    if (rst) begin
      clipped <= 1'b0;
    end else begin
      clipped <= step_valid[DEPTH-1] && lane_clip != '0;
    end
  end

endmodule
