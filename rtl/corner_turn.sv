// Corner turn buffer

module corner_turn #(
  parameter int LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          wr_valid,
  input  logic                          wr_sof,
  input  logic                          wr_eof,
  input  logic                          wr_void,
  input  logic [4:0]                    wr_tag,
  input  logic [3:0]                    wr_pair,
  input  logic                          wr_odd,
  input  logic [4:0]                    wr_bin,
  input  logic signed [LANES-1:0][11:0] wr_re,
  input  logic signed [LANES-1:0][11:0] wr_im,
  output logic                          start_ok,
  input  logic                          col_slot_next,
  output logic                          rd_valid,
  output logic                          rd_sof,
  output logic                          rd_eof,
  output logic [4:0]                    rd_tag,
  output logic [3:0]                    rd_pair,
  output logic                          rd_odd,
  output logic signed [LANES-1:0][11:0] rd_re,
  output logic signed [LANES-1:0][11:0] rd_im
);

  localparam int COLUMNS = (LANES == 2) ? 16 : 32;
  localparam logic [4:0] LAST_COLUMN = 5'(COLUMNS - 1);
  localparam logic [9:0] LAST_READ = 10'((COLUMNS - 1) * 32 + 14);

  // A new frame may start before the oldest buffer is fully read, but only if
  // its first write falls after the last read. Bin 0 needs all 32 inputs, so
  // the row transform takes at least 32 cycles, and at L = 1 the even row of
  // pair 0 is staged for a further block before anything is written.
  localparam logic [9:0] EARLY_START = LAST_READ - 10'((LANES == 2) ? 32 : 64);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_en;
  assign unused_scan_en = scan_en;
  /* verilator lint_on UNUSEDSIGNAL */

  // Write word
  logic        wr_data;
  logic        wr_store;
  logic [47:0] wr_word;
  logic [7:0]  wr_addr;

  assign wr_data = wr_valid && !wr_pair[3];
  assign wr_addr = {wr_bin[4:1], wr_pair};

  if (LANES == 2) begin : g_write_pair
    assign wr_store = wr_data;
    assign wr_word  = {wr_im[1], wr_re[1], wr_im[0], wr_re[0]};

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_odd;
    assign unused_odd = wr_odd;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_write_single
    logic [31:0][23:0] even_row;

    // Stage the even row in bin order
    always_ff @(posedge clk) begin
      if (wr_data) begin
        even_row <= {even_row[30:0], wr_im[0], wr_re[0]};
      end
    end

    assign wr_store = wr_data && wr_odd;
    assign wr_word  = {wr_im[0], wr_re[0], even_row[31]};
  end

  // Write buffer
  logic            write_buffer;
  logic            writing;
  logic [1:0]      loaded;
  logic [1:0][4:0] buffer_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_buffer <= 1'b0;
      writing      <= 1'b0;
    end else if (wr_valid && wr_eof) begin
      write_buffer <= !write_buffer;
      writing      <= 1'b0;
    end else if (wr_valid && wr_sof) begin
      writing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid && wr_sof) begin
      buffer_tag[write_buffer] <= wr_tag;
    end
    if (wr_valid && wr_eof) begin
      buffer_tag[write_buffer][3] <= wr_void;
    end
  end

  // Column slot position
  // The row addressed now leaves four cycles later, so the count runs four
  // ahead of the column transform's own slot.
  logic [4:0] read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= '0;
    end else if (col_slot_next) begin
      read_row <= 5'd4;
    end else begin
      read_row <= read_row + 5'd1;
    end
  end

  // Read sequence
  logic       reading;
  logic       read_buffer;
  logic [4:0] read_column;
  logic       frame_end;
  logic       next_buffer;
  logic [9:0] read_position;

  assign frame_end     = reading && read_row == 5'd31 && read_column == LAST_COLUMN;
  assign next_buffer   = frame_end ? !read_buffer : read_buffer;
  assign read_position = {read_column, read_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading     <= 1'b0;
      read_buffer <= 1'b0;
      read_column <= '0;
    end else if (read_row == 5'd31) begin
      if (reading && !frame_end) begin
        read_column <= read_column + 5'd1;
      end else begin
        reading     <= loaded[next_buffer];
        read_buffer <= next_buffer;
        read_column <= '0;
      end
    end
  end

  // Buffer occupancy
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        loaded[b] <= 1'b0;
      end else if (wr_valid && wr_eof && write_buffer == 1'(b)) begin
        loaded[b] <= 1'b1;
      end else if (frame_end && read_buffer == 1'(b)) begin
        loaded[b] <= 1'b0;
      end
    end
  end

  // Flow control
  logic [1:0] occupied;

  assign occupied = 2'(loaded[0]) + 2'(loaded[1]) + 2'(writing);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ok <= 1'b0;
    end else begin
      start_ok <= occupied < 2'd2 || (occupied == 2'd2 && reading && read_position >= EARLY_START);
    end
  end

  // Macro select
  logic       read_fetch;
  logic [7:0] read_addr;
  logic [3:0] read_select;
  logic [3:0] write_select;

  assign read_fetch = reading && !read_row[4] && !read_row[0];

  if (LANES == 2) begin : g_read_pair
    assign read_addr = {read_column[3:0], 1'b0, read_row[3:1]};
    for (genvar m = 0; m < 4; m++) begin : g_select
      assign read_select[m] = read_fetch && read_buffer == 1'(m / 2);
    end
  end else begin : g_read_single
    assign read_addr = {read_column[4:1], 1'b0, read_row[3:1]};
    for (genvar m = 0; m < 4; m++) begin : g_select
      assign read_select[m] = read_fetch && read_buffer == 1'(m / 2) && read_column[0] == 1'(m % 2);
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_write_select
    assign write_select[m] = wr_store && write_buffer == 1'(m / 2) && wr_bin[0] == 1'(m % 2);
  end

  // Macro inputs and capture
  logic [3:0]       mem_ce;
  logic [3:0]       mem_we;
  logic [3:0][7:0]  mem_addr;
  logic [3:0][63:0] mem_wdata;
  logic [3:0][63:0] mem_rdata;
  logic [3:0]       capture_en;
  logic [3:0][47:0] capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce     <= '0;
      mem_we     <= '0;
      capture_en <= '0;
    end else begin
      mem_ce     <= read_select | write_select;
      mem_we     <= write_select;
      capture_en <= mem_ce & ~mem_we;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_port
    always_ff @(posedge clk) begin
      if (read_select[m] || write_select[m]) begin
        mem_addr[m] <= write_select[m] ? wr_addr : read_addr;
      end
      if (write_select[m]) begin
        mem_wdata[m] <= {16'b0, wr_word};
      end
      if (capture_en[m]) begin
        capture[m] <= mem_rdata[m][47:0];
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][15:0] unused_rdata;
  for (genvar m = 0; m < 4; m++) begin : g_unused
    assign unused_rdata[m] = mem_rdata[m][63:48];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x64 u_ram_b0_p0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata (mem_wdata[0]),
    .rdata (mem_rdata[0])
  );

  sram_256x64 u_ram_b0_p1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata (mem_wdata[1]),
    .rdata (mem_rdata[1])
  );

  sram_256x64 u_ram_b1_p0 (
    .clk   (clk),
    .ce    (mem_ce[2]),
    .we    (mem_we[2]),
    .addr  (mem_addr[2]),
    .wdata (mem_wdata[2]),
    .rdata (mem_rdata[2])
  );

  sram_256x64 u_ram_b1_p1 (
    .clk   (clk),
    .ce    (mem_ce[3]),
    .we    (mem_we[3]),
    .addr  (mem_addr[3]),
    .wdata (mem_wdata[3]),
    .rdata (mem_rdata[3])
  );

  // Read sideband, three stages to the capture registers
  logic [3:1]      step_valid;
  logic [3:1]      step_sof;
  logic [3:1]      step_eof;
  logic [3:1]      step_buffer;
  logic [3:1]      step_high;
  logic [3:1]      step_zero;
  logic [3:1][4:0] step_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
      step_sof   <= '0;
      step_eof   <= '0;
    end else begin
      step_valid <= {step_valid[2:1], reading};
      step_sof   <= {step_sof[2:1], reading && read_column == 5'd0 && read_row == 5'd0};
      step_eof   <= {step_eof[2:1], frame_end};
    end
  end

  always_ff @(posedge clk) begin
    step_buffer <= {step_buffer[2:1], read_buffer};
    step_high   <= {step_high[2:1], read_row[0]};
    step_zero   <= {step_zero[2:1], read_row[4]};
    step_column <= {step_column[2:1], read_column};
  end

  // Column output
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_sof   <= 1'b0;
      rd_eof   <= 1'b0;
    end else begin
      rd_valid <= step_valid[3];
      rd_sof   <= step_sof[3];
      rd_eof   <= step_eof[3];
    end
  end

  always_ff @(posedge clk) begin
    rd_tag <= buffer_tag[step_buffer[3]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  source;
    logic [23:0] pixel;

    if (LANES == 2) begin : g_pair
      assign source = {step_buffer[3], 1'(lane)};
    end else begin : g_single
      assign source = {step_buffer[3], step_column[3][0]};
    end

    always_comb begin
      pixel = step_high[3] ? capture[source][47:24] : capture[source][23:0];
      if (step_zero[3]) begin
        pixel = '0;
      end
    end

    always_ff @(posedge clk) begin
      rd_re[lane] <= pixel[11:0];
      rd_im[lane] <= pixel[23:12];
    end
  end

  if (LANES == 2) begin : g_pair_out
    always_ff @(posedge clk) begin
      rd_pair <= step_column[3][3:0];
      rd_odd  <= 1'b0;
    end
  end else begin : g_single_out
    always_ff @(posedge clk) begin
      rd_pair <= step_column[3][4:1];
      rd_odd  <= step_column[3][0];
    end
  end

  // Buffer hazards
  // A write may enter a buffer only after the last read of the frame it
  // holds, which also keeps reads and writes off the same macro cycle.
  logic [1:0] reads_pending;

  for (genvar b = 0; b < 2; b++) begin : g_pending
    assign reads_pending[b] = loaded[b] && !(reading && read_buffer == 1'(b) && read_position > LAST_READ);
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_store && reads_pending[write_buffer]));
      assert ((read_select & write_select) == '0);
    end
  end

endmodule
