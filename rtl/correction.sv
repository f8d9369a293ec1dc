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
  logic [2:1][1:0]     step_macro;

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
    step_macro <= {step_macro[1], read_set, in_index[0]};
  end

  assign out_valid = step_valid[DEPTH];
  assign out_sof   = step_sof[DEPTH];
  assign out_eof   = step_eof[DEPTH];
  assign out_tag   = step_tag[DEPTH];
  assign out_index = step_index[DEPTH];
  assign out_odd   = step_odd[DEPTH];

  // Select the word of the pair
  // The macro, and at one lane the half of the word, is chosen ahead of the capture registers. The multipliers
  // then start from flops.
  logic [127:0]           read_word;
  logic [LANES-1:0][63:0] lane_word;

  assign read_word = mem_rdata[step_macro[2]];

  if (LANES == 2) begin : g_pair
    assign lane_word = read_word;
  end else begin : g_single
    assign lane_word = step_odd[2] ? read_word[127:64] : read_word[63:0];
  end

  // Products, sums and saturation per lane
  // Each complex product J D is formed from three real products, with c = D.re (J.re + J.im),
  // a = J.im (D.re + D.im) and b = J.re (D.im - D.re) giving J D = (c - a, c + b). The operand sums are taken
  // into the capture stage, where the macro output and the sample delay leave time.
  logic [LANES-1:0][3:0] lane_clip;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] sample_re [2][1:2];
    logic signed [15:0] sample_im [2][1:2];
    logic signed [15:0] data_re [2];
    logic signed [16:0] data_sum [2];
    logic signed [16:0] data_difference [2];
    logic signed [7:0]  coef_re [4];
    logic signed [7:0]  coef_im [4];
    logic signed [8:0]  coef_sum [4];

    // Delay X (index 0) and Y (index 1) to the capture
    always_ff @(posedge clk) begin
      sample_re[0][1] <= x_re[lane];
      sample_im[0][1] <= x_im[lane];
      sample_re[1][1] <= y_re[lane];
      sample_im[1][1] <= y_im[lane];
      for (int p = 0; p < 2; p++) begin
        sample_re[p][2] <= sample_re[p][1];
        sample_im[p][2] <= sample_im[p][1];
      end
    end

    // Form the sample sums
    always_ff @(posedge clk) begin
      for (int p = 0; p < 2; p++) begin
        data_re[p]         <= sample_re[p][2];
        data_sum[p]        <= 17'(sample_re[p][2]) + 17'(sample_im[p][2]);
        data_difference[p] <= 17'(sample_im[p][2]) - 17'(sample_re[p][2]);
      end
    end

    // Capture Jxx, Jxy, Jyx and Jyy with their sums
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        coef_re[c]  <= lane_word[lane][16*c+:8];
        coef_im[c]  <= lane_word[lane][16*c+8+:8];
        coef_sum[c] <= 9'(signed'(lane_word[lane][16*c+:8])) + 9'(signed'(lane_word[lane][16*c+8+:8]));
      end
    end

    // Form the twelve products, Jxx and Jyx with X, Jxy and Jyy with Y
    logic signed [24:0] common [4];
    logic signed [24:0] re_term [4];
    logic signed [24:0] im_term [4];

    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        common[c]  <= data_re[c%2] * coef_sum[c];
        re_term[c] <= coef_im[c] * data_sum[c%2];
        im_term[c] <= coef_re[c] * data_difference[c%2];
      end
    end

    // Combine each product triple, with the rounding constant on the first
    logic signed [25:0] part_re [4];
    logic signed [25:0] part_im [4];

    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        part_re[c] <= 26'(common[c]) - 26'(re_term[c]) + ((c % 2 == 0) ? 26'sd32 : 26'sd0);
        part_im[c] <= 26'(common[c]) + 26'(im_term[c]) + ((c % 2 == 0) ? 26'sd32 : 26'sd0);
      end
    end

    // Sum, scale and saturate to 16 bits
    logic signed [25:0] total [4];
    logic signed [15:0] result [4];

    assign total[0] = part_re[0] + part_re[1];
    assign total[1] = part_im[0] + part_im[1];
    assign total[2] = part_re[2] + part_re[3];
    assign total[3] = part_im[2] + part_im[3];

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
