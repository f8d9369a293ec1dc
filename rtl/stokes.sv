// Stokes accumulation
module stokes #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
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
  output logic                          frame_done,
  output logic                          frame_done_accum,
  output logic                          saturated,
  output logic                          overrun,
  output logic                          dump_start,
  input  logic                          dump_busy,
  input  logic                          rd_en,
  input  logic [8:0]                    rd_index,
  output logic [255:0]                  rd_data
);

  localparam int TAG_ACCUM = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST  = 2;
  localparam int TAG_VOID  = 3;

  typedef struct packed {
    logic       eof;
    logic       odd;
    logic [8:0] index;
    logic       accum;
    logic       first;
    logic       last;
    logic       empty;
  } pair_t;

  typedef struct packed {
    logic       write;
    logic       set;
    logic       parity;
    logic [7:0] addr;
    logic       odd;
    logic       eof;
    logic       accum;
    logic       first;
    logic       empty;
    logic       dump;
    logic       overrun;
  } loop_t;

  // Frame tag, held from the first pair
  logic [4:0] frame_tag;
  logic [4:0] pair_tag;

  assign pair_tag = in_sof ? in_tag : frame_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_tag <= '0;
    end else if (in_valid && in_sof) begin
      frame_tag <= in_tag;
    end
  end

  pair_t arrive_pair;

  assign arrive_pair.eof   = in_eof;
  assign arrive_pair.odd   = in_odd;
  assign arrive_pair.index = in_index;
  assign arrive_pair.accum = pair_tag[TAG_ACCUM];
  assign arrive_pair.first = pair_tag[TAG_FIRST];
  assign arrive_pair.last  = pair_tag[TAG_LAST];
  assign arrive_pair.empty = pair_tag[TAG_VOID];

  // Cycle parity, macro p reads while phase equals p
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // Delay a pair that arrives in the other parity
  logic                          arrive_aligned;
  logic                          hold_valid;
  pair_t                         hold_pair;
  logic signed [LANES-1:0][15:0] hold_x_re;
  logic signed [LANES-1:0][15:0] hold_x_im;
  logic signed [LANES-1:0][15:0] hold_y_re;
  logic signed [LANES-1:0][15:0] hold_y_im;

  // The read follows two cycles after arrival, in a cycle of the same parity
  assign arrive_aligned = in_index[0] == phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= in_valid && !arrive_aligned;
    end
  end

  always_ff @(posedge clk) begin
    hold_pair <= arrive_pair;
    hold_x_re <= x_re;
    hold_x_im <= x_im;
    hold_y_re <= y_re;
    hold_y_im <= y_im;
  end

  // Successive indices alternate in parity, so a held pair never meets an aligned arrival
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hold_valid && in_valid && arrive_aligned));
    end
  end

  // Issue register
  logic                          issue_valid;
  pair_t                         issue_pair;
  logic signed [LANES-1:0][15:0] issue_x_re;
  logic signed [LANES-1:0][15:0] issue_x_im;
  logic signed [LANES-1:0][15:0] issue_y_re;
  logic signed [LANES-1:0][15:0] issue_y_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= hold_valid || (in_valid && arrive_aligned);
    end
  end

  always_ff @(posedge clk) begin
    issue_pair <= hold_valid ? hold_pair : arrive_pair;
    issue_x_re <= hold_valid ? hold_x_re : x_re;
    issue_x_im <= hold_valid ? hold_x_im : x_im;
    issue_y_re <= hold_valid ? hold_y_re : y_re;
    issue_y_im <= hold_valid ? hold_y_im : y_im;
  end

  // Plane set selection
  logic acc_set;
  logic issue_end;

  assign issue_end = issue_valid && issue_pair.eof && issue_pair.accum && issue_pair.last;

  // Decide the swap when the last pair enters the loop, because the next frame's pairs follow it at once
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_set <= 1'b0;
    end else if (issue_end && !dump_busy) begin
      acc_set <= !acc_set;
    end
  end

  // Macro accesses of the pair
  logic issue_write;
  logic issue_read;

  // Skip a void frame unless it is the first, which writes zeros
  assign issue_write = issue_pair.accum && !(issue_pair.empty && !issue_pair.first);

  // At one lane the first frame still reads, to keep the other half of the word
  assign issue_read = issue_write && (!issue_pair.first || LANES == 1);

  logic  read_valid;
  logic  capture_valid;
  logic  sum_valid;
  logic  write_valid;
  loop_t loop_issue;
  loop_t loop_read;
  loop_t loop_capture;
  loop_t loop_sum;
  logic  write_eof;
  logic  write_accum;
  logic  write_dump;
  logic  write_overrun;

  assign loop_issue.write   = issue_write;
  assign loop_issue.set     = acc_set;
  assign loop_issue.parity  = issue_pair.index[0];
  assign loop_issue.addr    = issue_pair.index[8:1];
  assign loop_issue.odd     = issue_pair.odd;
  assign loop_issue.eof     = issue_pair.eof;
  assign loop_issue.accum   = issue_pair.accum;
  assign loop_issue.first   = issue_pair.first;
  assign loop_issue.empty   = issue_pair.empty;
  assign loop_issue.dump    = issue_end && !dump_busy;
  assign loop_issue.overrun = issue_end && dump_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      sum_valid     <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      read_valid    <= issue_valid;
      capture_valid <= read_valid;
      sum_valid     <= capture_valid;
      write_valid   <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    loop_read    <= loop_issue;
    loop_capture <= loop_read;
    loop_sum     <= loop_capture;
  end

  always_ff @(posedge clk) begin
    write_eof     <= loop_sum.eof;
    write_accum   <= loop_sum.accum;
    write_dump    <= loop_sum.dump;
    write_overrun <= loop_sum.overrun;
  end

  // Multiply in two stages over the nibbles of the second factor
  localparam int PRODUCTS = 8;

  logic signed [15:0] factor_a [LANES][PRODUCTS];
  logic signed [15:0] factor_b [LANES][PRODUCTS];
  logic signed [20:0] part [LANES][PRODUCTS][4];
  logic signed [31:0] product [LANES][PRODUCTS];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      factor_a[k][0] = issue_x_re[k];
      factor_b[k][0] = issue_x_re[k];
      factor_a[k][1] = issue_x_im[k];
      factor_b[k][1] = issue_x_im[k];
      factor_a[k][2] = issue_y_re[k];
      factor_b[k][2] = issue_y_re[k];
      factor_a[k][3] = issue_y_im[k];
      factor_b[k][3] = issue_y_im[k];
      factor_a[k][4] = issue_x_re[k];
      factor_b[k][4] = issue_y_re[k];
      factor_a[k][5] = issue_x_im[k];
      factor_b[k][5] = issue_y_im[k];
      factor_a[k][6] = issue_x_im[k];
      factor_b[k][6] = issue_y_re[k];
      factor_a[k][7] = issue_x_re[k];
      factor_b[k][7] = issue_y_im[k];
    end
  end

  // Only the top nibble of the second factor carries the sign
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < PRODUCTS; m++) begin
        for (int d = 0; d < 3; d++) begin
          part[k][m][d] <= factor_a[k][m] * $signed({1'b0, factor_b[k][m][4*d +: 4]});
        end
        part[k][m][3] <= factor_a[k][m] * $signed(factor_b[k][m][15:12]);
      end
    end
  end

  logic signed [31:0] wide_part [LANES][PRODUCTS][4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < PRODUCTS; m++) begin
        for (int d = 0; d < 4; d++) begin
          wide_part[k][m][d] = 32'(part[k][m][d]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < PRODUCTS; m++) begin
        product[k][m] <= wide_part[k][m][0] + (wide_part[k][m][1] <<< 4) + (wide_part[k][m][2] <<< 8)
                         + (wide_part[k][m][3] <<< 12);
      end
    end
  end

  // Combine into I, Q, U, V and scale to 24 bits
  logic signed [33:0] term [LANES][PRODUCTS];
  logic signed [33:0] raw [LANES][4];
  logic signed [33:0] rounded [LANES][4];
  logic signed [23:0] scaled [LANES][4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int m = 0; m < PRODUCTS; m++) begin
        term[k][m] = 34'(product[k][m]);
      end
      raw[k][0] = term[k][0] + term[k][1] + term[k][2] + term[k][3];
      raw[k][1] = term[k][0] + term[k][1] - term[k][2] - term[k][3];
      raw[k][2] = (term[k][4] + term[k][5]) <<< 1;
      raw[k][3] = (term[k][6] - term[k][7]) <<< 1;
      for (int j = 0; j < 4; j++) begin
        rounded[k][j] = raw[k][j] + 34'sd512;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 4; j++) begin
        scaled[k][j] <= rounded[k][j][33:10];
      end
    end
  end

  // Macro input flops and macros, indexed by 2 * set + parity
  logic         ram_ce [4];
  logic         ram_we [4];
  logic [7:0]   ram_addr [4];
  logic [255:0] ram_wdata [4];
  logic [255:0] ram_rdata [4];

  sram_256x256 u_ram_s0_p0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_256x256 u_ram_s0_p1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  sram_256x256 u_ram_s1_p0 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  sram_256x256 u_ram_s1_p1 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // Capture the loop's read and the dump read, each from the macro it addressed
  logic [255:0] old_word;
  logic [255:0] dump_word;
  logic [1:0]   dump_select [2];
  logic         dump_set;

  assign dump_set = !acc_set;

  always_ff @(posedge clk) begin
    dump_select[0] <= {dump_set, rd_index[0]};
    dump_select[1] <= dump_select[0];
  end

  always_ff @(posedge clk) begin
    old_word  <= ram_rdata[{loop_capture.set, loop_capture.parity}];
    dump_word <= ram_rdata[dump_select[1]];
  end

  assign rd_data = dump_word;

  // New word from the captured old word and the scaled values
  logic [255:0] new_word;
  logic         sum_saturated;

  logic signed [23:0] addend [2][4];
  logic signed [31:0] old_value [2][4];
  logic signed [32:0] sum [2][4];
  logic signed [31:0] clipped [2][4];
  logic               clip [2][4];
  logic               updated [2];
  int                 lane [2];

  // At one lane the single pixel goes to the half given by odd
  always_comb begin
    sum_saturated = 1'b0;
    for (int h = 0; h < 2; h++) begin
      lane[h]    = (LANES == 2) ? h : 0;
      updated[h] = (LANES == 2) || (loop_sum.odd == h[0]);
      for (int j = 0; j < 4; j++) begin
        addend[h][j]    = loop_sum.empty ? 24'sd0 : scaled[lane[h]][j];
        old_value[h][j] = old_word[128*h+32*j +: 32];
        sum[h][j]       = 33'(old_value[h][j]) + 33'(addend[h][j]);
        clip[h][j]      = sum[h][j][32] != sum[h][j][31];
        if (!clip[h][j]) begin
          clipped[h][j] = sum[h][j][31:0];
        end else if (sum[h][j][32]) begin
          clipped[h][j] = 32'sh8000_0000;
        end else begin
          clipped[h][j] = 32'sh7fff_ffff;
        end
        if (!updated[h]) begin
          new_word[128*h+32*j +: 32] = old_value[h][j];
        end else if (loop_sum.first) begin
          new_word[128*h+32*j +: 32] = 32'(addend[h][j]);
        end else begin
          new_word[128*h+32*j +: 32] = clipped[h][j];
        end
        if (updated[h] && !loop_sum.first && clip[h][j]) begin
          sum_saturated = 1'b1;
        end
      end
    end
  end

  // Load the macro flops with a read from the loop, a write from the loop or a dump read
  logic read_hit [4];
  logic write_hit [4];
  logic dump_hit [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      read_hit[r]  = issue_valid && issue_read && loop_issue.set == r[1] && loop_issue.parity == r[0];
      write_hit[r] = sum_valid && loop_sum.write && loop_sum.set == r[1] && loop_sum.parity == r[0];
      dump_hit[r]  = rd_en && dump_set == r[1] && rd_index[0] == r[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (rst) begin
        ram_ce[r] <= 1'b0;
        ram_we[r] <= 1'b0;
      end else begin
        ram_ce[r] <= read_hit[r] || write_hit[r] || dump_hit[r];
        ram_we[r] <= write_hit[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (read_hit[r]) begin
        ram_addr[r] <= loop_issue.addr;
      end else if (write_hit[r]) begin
        ram_addr[r] <= loop_sum.addr;
      end else begin
        ram_addr[r] <= rd_index[8:1];
      end
      ram_wdata[r] <= new_word;
    end
  end

  // The dump never touches a macro of the accumulating loop
  always_ff @(posedge clk) begin
    if (!rst && rd_en) begin
      assert (!(issue_valid && issue_read && loop_issue.set == dump_set));
      assert (!(sum_valid && loop_sum.write && loop_sum.set == dump_set));
    end
  end

  // Pulses after the write
  always_ff @(posedge clk) begin
    if (rst) begin
      saturated        <= 1'b0;
      frame_done       <= 1'b0;
      frame_done_accum <= 1'b0;
      dump_start       <= 1'b0;
      overrun          <= 1'b0;
    end else begin
      saturated        <= sum_valid && loop_sum.write && sum_saturated;
      frame_done       <= write_valid && write_eof;
      frame_done_accum <= write_valid && write_eof && write_accum;
      dump_start       <= write_valid && write_dump;
      overrun          <= write_valid && write_overrun;
    end
  end

endmodule
