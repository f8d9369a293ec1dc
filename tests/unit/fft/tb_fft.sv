// Transform unit testbench
module tb_fft #(
  parameter int LANES  = 2,
  parameter bit COLUMN = 1'b0
);

  localparam int IN_W     = COLUMN ? 12 : 4;
  localparam int OUT_W    = COLUMN ? 16 : 12;
  localparam int LATENCY  = 41;
  localparam int MAX_BLOCKS = 4096;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Unit under test
  logic                             slot_next;
  logic                             in_valid = 1'b0;
  logic                             in_sof = 1'b0;
  logic                             in_eof = 1'b0;
  logic                             in_void = 1'b0;
  logic [4:0]                       in_tag = '0;
  logic [3:0]                       in_pair = '0;
  logic                             in_odd = 1'b0;
  logic signed [LANES-1:0][IN_W-1:0]  in_re = '0;
  logic signed [LANES-1:0][IN_W-1:0]  in_im = '0;
  logic                             out_valid;
  logic                             out_sof;
  logic                             out_eof;
  logic                             out_void;
  logic [4:0]                       out_tag;
  logic [3:0]                       out_pair;
  logic                             out_odd;
  logic [4:0]                       out_position;
  logic signed [LANES-1:0][OUT_W-1:0] out_re;
  logic signed [LANES-1:0][OUT_W-1:0] out_im;

  if (COLUMN) begin : g_column
    logic [8:0] out_index;

    col_fft #(.LANES(LANES)) u_dut (
      .clk       (clk),
      .rst       (rst),
      .slot_next (slot_next),
      .in_valid  (in_valid),
      .in_sof    (in_sof),
      .in_eof    (in_eof),
      .in_tag    (in_tag),
      .in_pair   (in_pair),
      .in_odd    (in_odd),
      .in_re     (in_re),
      .in_im     (in_im),
      .out_valid (out_valid),
      .out_sof   (out_sof),
      .out_eof   (out_eof),
      .out_tag   (out_tag),
      .out_index (out_index),
      .out_odd   (out_odd),
      .out_re    (out_re),
      .out_im    (out_im)
    );

    // Split the pair index, and read void from the tag
    assign out_pair     = out_index[8:5];
    assign out_position = out_index[4:0];
    assign out_void     = out_tag[3];
  end else begin : g_row
    logic [4:0] out_bin;

    row_fft #(.LANES(LANES)) u_dut (
      .clk       (clk),
      .rst       (rst),
      .slot_next (slot_next),
      .in_valid  (in_valid),
      .in_sof    (in_sof),
      .in_eof    (in_eof),
      .in_void   (in_void),
      .in_tag    (in_tag),
      .in_pair   (in_pair),
      .in_odd    (in_odd),
      .in_re     (in_re),
      .in_im     (in_im),
      .out_valid (out_valid),
      .out_sof   (out_sof),
      .out_eof   (out_eof),
      .out_void  (out_void),
      .out_tag   (out_tag),
      .out_pair  (out_pair),
      .out_odd   (out_odd),
      .out_bin   (out_bin),
      .out_re    (out_re),
      .out_im    (out_im)
    );

    // Undo the bit reversal of the bin
    assign out_position = {out_bin[0], out_bin[1], out_bin[2], out_bin[3], out_bin[4]};
  end

  // Vectors
  logic [31:0] blocks [MAX_BLOCKS];
  logic [31:0] points [MAX_BLOCKS * 32 * LANES];
  logic [31:0] expect_points [MAX_BLOCKS * 32 * LANES];
  int          block_count;
  string       vector_dir;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "FAIL: no +vectors=DIR given");
    end
    if (!$value$plusargs("blocks=%d", block_count)) begin
      $fatal(1, "FAIL: no +blocks=N given");
    end
    $readmemh({vector_dir, "/blocks.hex"}, blocks);
    $readmemh({vector_dir, "/points.hex"}, points);
    $readmemh({vector_dir, "/expect.hex"}, expect_points);
    $display("tb_fft: %s transform, %0d lanes, %0d blocks from %s",
             COLUMN ? "column" : "row", LANES, block_count, vector_dir);
  end

  // Cycle count
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Drive the blocks
  // Every input changes on the falling edge, and the block header gives the
  // number of idle slots before the block.
  int start_cycle [MAX_BLOCKS];
  bit driving_done = 1'b0;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Find the first slot boundary
    @(negedge clk);
    while (!slot_next) begin
      @(negedge clk);
    end
    @(negedge clk);

    for (int b = 0; b < block_count; b++) begin
      for (int idle = 0; idle < 32 * int'(blocks[b][7:0]); idle++) begin
        in_valid = 1'b0;
        in_sof   = 1'b0;
        in_eof   = 1'b0;
        in_re    = {LANES{IN_W'($urandom)}};
        in_im    = {LANES{IN_W'($urandom)}};
        @(negedge clk);
      end

      start_cycle[b] = cycle;
      for (int n = 0; n < 32; n++) begin
        in_valid = 1'b1;
        in_sof   = n == 0 && blocks[b][8];
        in_eof   = n == 31 && blocks[b][9];
        in_void  = n == 31 ? blocks[b][10] : 1'($urandom);
        in_tag   = n == 0 ? blocks[b][15:11] : 5'($urandom);
        in_pair  = blocks[b][19:16];
        in_odd   = blocks[b][20];
        for (int l = 0; l < LANES; l++) begin
          in_re[l] = IN_W'(points[(b * 32 + n) * LANES + l][31:16]);
          in_im[l] = IN_W'(points[(b * 32 + n) * LANES + l][15:0]);
        end
        if (n == 31 && !slot_next) begin
          $fatal(1, "FAIL: block %0d does not end at a slot boundary", b);
        end
        @(negedge clk);
      end
    end

    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_eof   = 1'b0;
    driving_done = 1'b1;
  end

  // Check the outputs
  int errors = 0;
  int out_block = 0;
  int out_point = 0;

  task automatic report(input string what);
    errors++;
    if (errors <= 20) begin
      $display("tb_fft: ERROR block %0d point %0d cycle %0d: %s", out_block, out_point, cycle, what);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      logic [31:0] header;
      header = blocks[out_block];

      if (out_point == 0 && cycle != start_cycle[out_block] + LATENCY) begin
        report($sformatf("block starts at cycle %0d, expected %0d", cycle, start_cycle[out_block] + LATENCY));
      end
      if (out_position != 5'(out_point)) begin
        report($sformatf("position %0d", out_position));
      end
      if (out_sof != (out_point == 0 && header[8])) begin
        report($sformatf("sof %0b", out_sof));
      end
      if (out_eof != (out_point == 31 && header[9])) begin
        report($sformatf("eof %0b", out_eof));
      end
      if (out_sof && out_tag != header[15:11]) begin
        report($sformatf("tag %h, expected %h", out_tag, header[15:11]));
      end
      if (out_eof && !COLUMN && out_void != header[10]) begin
        report($sformatf("void %0b", out_void));
      end
      if (out_pair != header[19:16] || out_odd != header[20]) begin
        report($sformatf("pair %0d odd %0b", out_pair, out_odd));
      end
      for (int l = 0; l < LANES; l++) begin
        logic signed [15:0] want_re;
        logic signed [15:0] want_im;
        want_re = expect_points[(out_block * 32 + out_point) * LANES + l][31:16];
        want_im = expect_points[(out_block * 32 + out_point) * LANES + l][15:0];
        if (out_re[l] != OUT_W'(want_re) || out_im[l] != OUT_W'(want_im)) begin
          report($sformatf("lane %0d gives (%0d, %0d), expected (%0d, %0d)",
                           l, $signed(out_re[l]), $signed(out_im[l]), want_re, want_im));
        end
      end

      if (out_point == 31) begin
        out_point = 0;
        out_block++;
        if (out_block % 100 == 0) begin
          $display("tb_fft: %0d blocks checked, %0d errors", out_block, errors);
        end
      end else begin
        out_point++;
      end
    end else if (!rst && (out_sof || out_eof)) begin
      report("sof or eof without valid");
    end
  end

  // Finish
  initial begin
    wait (driving_done);
    repeat (LATENCY + 40) @(negedge clk);
    if (out_block != block_count) begin
      report($sformatf("%0d blocks came out, expected %0d", out_block, block_count));
    end
    if (errors == 0) begin
      $display("tb_fft: PASS %s transform, %0d lanes, %0d blocks",
               COLUMN ? "column" : "row", LANES, out_block);
      $finish;
    end else begin
      $fatal(1, "tb_fft: FAIL %s transform, %0d lanes, %0d errors",
             COLUMN ? "column" : "row", LANES, errors);
    end
  end

endmodule
