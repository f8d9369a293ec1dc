// Corner turn testbench

module tb_corner_turn #(
  parameter int LANES = 2
);

  localparam int BLOCKS  = (LANES == 2) ? 16 : 32;
  localparam int COLUMNS = (LANES == 2) ? 16 : 32;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BLOCKS = MAX_FRAMES * BLOCKS;

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic                          wr_valid = 1'b0;
  logic                          wr_sof = 1'b0;
  logic                          wr_eof = 1'b0;
  logic                          wr_void = 1'b0;
  logic [4:0]                    wr_tag = '0;
  logic [3:0]                    wr_pair = '0;
  logic                          wr_odd = 1'b0;
  logic [4:0]                    wr_bin = '0;
  logic signed [LANES-1:0][11:0] wr_re = '0;
  logic signed [LANES-1:0][11:0] wr_im = '0;
  logic                          start_ok;
  logic                          col_slot_next;
  logic                          rd_valid;
  logic                          rd_sof;
  logic                          rd_eof;
  logic [4:0]                    rd_tag;
  logic [3:0]                    rd_pair;
  logic                          rd_odd;
  logic signed [LANES-1:0][11:0] rd_re;
  logic signed [LANES-1:0][11:0] rd_im;

  corner_turn #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .wr_valid      (wr_valid),
    .wr_sof        (wr_sof),
    .wr_eof        (wr_eof),
    .wr_void       (wr_void),
    .wr_tag        (wr_tag),
    .wr_pair       (wr_pair),
    .wr_odd        (wr_odd),
    .wr_bin        (wr_bin),
    .wr_re         (wr_re),
    .wr_im         (wr_im),
    .start_ok      (start_ok),
    .col_slot_next (col_slot_next),
    .rd_valid      (rd_valid),
    .rd_sof        (rd_sof),
    .rd_eof        (rd_eof),
    .rd_tag        (rd_tag),
    .rd_pair       (rd_pair),
    .rd_odd        (rd_odd),
    .rd_re         (rd_re),
    .rd_im         (rd_im)
  );

  always #1 clk = !clk;

  // Run settings
  int frames;
  int latency;
  int phase;
  int gaps;
  int seed;
  int expect_period;

  initial begin
    frames = 12;
    latency = 41;
    phase = 0;
    gaps = 0;
    seed = 1;
    expect_period = 0;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("gaps=%d", gaps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("expect_period=%d", expect_period));
    if (frames > MAX_FRAMES) frames = MAX_FRAMES;
    void'($urandom(seed));
  end

  // Pixel written for grid row, bin and frame
  function automatic logic [23:0] pixel(int frame, int row, int bin);
    logic [31:0] h;
    h = 32'(frame) * 32'h9E3779B1 ^ 32'(row) * 32'h85EBCA77 ^ 32'(bin) * 32'hC2B2AE3D ^ 32'(seed);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return h[23:0];
  endfunction

  function automatic logic [4:0] bitrev5(int value);
    logic [4:0] v;
    v = 5'(value);
    return {v[0], v[1], v[2], v[3], v[4]};
  endfunction

  function automatic int pair_of_block(int block);
    int step;
    step = (LANES == 2) ? block : block / 2;
    return (step % 2 == 0) ? step / 2 : step / 2 + 8;
  endfunction

  // Slot counters
  longint cycle = 0;
  int row_slot = 0;
  int col_slot;

  assign col_slot_next = col_slot == 31;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      row_slot <= 0;
      col_slot <= phase;
    end else begin
      row_slot <= (row_slot + 1) % 32;
      col_slot <= (col_slot + 1) % 32;
    end
  end

  // Ingest model, starting blocks at row slot boundaries
  longint block_start [MAX_BLOCKS];
  int     block_frame [MAX_BLOCKS];
  int     block_index [MAX_BLOCKS];
  int     pushed = 0;
  int     started = 0;
  int     next_block = 0;
  bit     active = 0;
  longint frame_start [MAX_FRAMES];
  logic [4:0] frame_tag [MAX_FRAMES];
  logic       frame_void [MAX_FRAMES];

  always @(posedge clk) begin
    if (!rst && row_slot == 0) begin
      if (active) begin
        if (gaps == 0 || $urandom_range(3) != 0) begin
          block_start[pushed] <= cycle;
          block_frame[pushed] <= started - 1;
          block_index[pushed] <= next_block;
          pushed <= pushed + 1;
          next_block <= next_block + 1;
          active <= next_block + 1 < BLOCKS;
        end
      end else if (started < frames && start_ok && (gaps == 0 || $urandom_range(2) == 0)) begin
        block_start[pushed] <= cycle;
        block_frame[pushed] <= started;
        block_index[pushed] <= 0;
        pushed <= pushed + 1;
        frame_start[started] <= cycle;
        frame_tag[started] <= 5'($urandom_range(31)) & 5'b10111;
        frame_void[started] <= 1'($urandom_range(1));
        started <= started + 1;
        next_block <= 1;
        active <= 1;
      end
    end
  end

  // Row transform output, each block delayed by the latency
  int     head = 0;
  longint eof_cycle [MAX_FRAMES];

  always @(posedge clk) begin
    longint next_cycle;
    int s;
    int q;
    int row;
    int frame;
    next_cycle = cycle + 1;
    wr_valid <= 1'b0;
    wr_sof <= 1'b0;
    wr_eof <= 1'b0;
    if (head < pushed && next_cycle >= block_start[head] + latency) begin
      s = int'(next_cycle - block_start[head] - latency);
      frame = block_frame[head];
      q = pair_of_block(block_index[head]);
      wr_valid <= 1'b1;
      wr_sof <= block_index[head] == 0 && s == 0;
      wr_eof <= block_index[head] == BLOCKS - 1 && s == 31;
      wr_tag <= (block_index[head] == 0 && s == 0) ? frame_tag[frame] : 5'($urandom_range(31));
      wr_void <= (block_index[head] == BLOCKS - 1 && s == 31) ? frame_void[frame] : 1'($urandom_range(1));
      wr_pair <= 4'(q);
      wr_bin <= bitrev5(s);
      wr_odd <= (LANES == 1) ? 1'(block_index[head] % 2) : 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        row = (LANES == 2) ? 2 * q + lane : 2 * q + block_index[head] % 2;
        {wr_im[lane], wr_re[lane]} <= pixel(frame, row, int'(bitrev5(s)));
      end
      if (block_index[head] == BLOCKS - 1 && s == 31) begin
        eof_cycle[frame] <= next_cycle;
      end
      if (s == 31) begin
        head <= head + 1;
      end
    end
  end

  // Column side checker
  int     errors = 0;
  int     read_frame = 0;
  int     read_block = 0;
  bit     in_block = 0;
  longint sof_cycle [MAX_FRAMES];

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("ct: ERROR cycle %0d frame %0d block %0d row %0d: %s", cycle, read_frame, read_block, col_slot, what);
    end
  endtask

  always @(posedge clk) begin
    int column;
    logic [23:0] expected;
    logic [23:0] seen;
    if (!rst) begin
      if (rd_valid) begin
        if (col_slot == 0) begin
          in_block = 1;
          if (rd_sof != (read_block == 0)) fail("sof misplaced");
          if (read_block == 0) begin
            sof_cycle[read_frame] = cycle;
            if (rd_tag != {frame_tag[read_frame][4], frame_void[read_frame], frame_tag[read_frame][2:0]}) begin
              fail($sformatf("tag %b", rd_tag));
            end
          end
        end else if (!in_block) begin
          fail("block not aligned to the column slot");
        end else if (rd_sof) begin
          fail("sof inside a block");
        end
        if (rd_eof != (read_block == COLUMNS - 1 && col_slot == 31)) fail("eof misplaced");
        if (LANES == 2) begin
          if (rd_pair != 4'(read_block) || rd_odd) fail("pair or odd wrong");
        end else begin
          if (rd_pair != 4'(read_block / 2) || rd_odd != 1'(read_block % 2)) fail("pair or odd wrong");
        end
        for (int lane = 0; lane < LANES; lane++) begin
          column = (LANES == 2) ? 2 * read_block + lane : read_block;
          expected = (col_slot < 16) ? pixel(read_frame, col_slot, column) : 24'd0;
          seen = {rd_im[lane], rd_re[lane]};
          if (seen != expected) fail($sformatf("lane %0d column %0d: %h, expected %h", lane, column, seen, expected));
        end
        if (col_slot == 31) begin
          in_block = 0;
          if (read_block == COLUMNS - 1) begin
            read_block = 0;
            read_frame++;
          end else begin
            read_block++;
          end
        end
      end else if (in_block) begin
        fail("gap inside a block");
        in_block = 0;
      end
    end
  end

  // Main sequence
  initial begin
    longint limit;
    real period;
    real read_period;
    int first;
    int wait_sum;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    $display("ct: LANES %0d, %0d frames, row latency %0d, column phase %0d, gaps %0d", LANES, frames, latency, phase, gaps);
    limit = longint'(frames + 4) * BLOCKS * 32 * ((gaps != 0) ? 3 : 1) + 1000;
    while (read_frame < frames && cycle < limit) begin
      @(posedge clk);
      if (cycle % 4096 == 0) $display("ct: cycle %0d, %0d frames started, %0d read", cycle, started, read_frame);
    end
    repeat (2) @(posedge clk);
    if (read_frame < frames) fail($sformatf("only %0d of %0d frames read", read_frame, frames));

    // Frame period after the first two frames
    first = 2;
    period = 0.0;
    read_period = 0.0;
    wait_sum = 0;
    if (frames > first + 1) begin
      period = real'(frame_start[frames - 1] - frame_start[first]) / real'(frames - 1 - first);
      read_period = real'(sof_cycle[frames - 1] - sof_cycle[first]) / real'(frames - 1 - first);
    end
    for (int f = 0; f < read_frame; f++) wait_sum += int'(sof_cycle[f] - eof_cycle[f]);
    $display("ct: frame period %0.1f cycles (column side %0.1f), eof to sof %0.1f cycles on average",
             period, read_period, (read_frame > 0) ? real'(wait_sum) / real'(read_frame) : 0.0);
    if (expect_period != 0 && (period != real'(expect_period) || read_period != real'(expect_period))) begin
      fail($sformatf("frame period %0.1f, expected %0d", period, expect_period));
    end
    if (errors == 0) begin
      $display("ct: PASS");
      $finish;
    end else begin
      $display("ct: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
