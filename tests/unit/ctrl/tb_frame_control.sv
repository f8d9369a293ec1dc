// Frame control unit test
`timescale 1ns / 1ps

module tb_frame_control;

  localparam logic [4:0] DROP = 5'b00000;
  localparam logic [4:0] FIRST = 5'b00011;
  localparam logic [4:0] MIDDLE = 5'b00001;
  localparam logic [4:0] LAST = 5'b00101;
  localparam logic [4:0] FIRST_SWAP = 5'b10011;
  localparam int START = 8;
  localparam int NONE = 100;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        blk_rst = 1'b1;
  logic        sync_in = 1'b0;
  logic        cfg_enable = 1'b0;
  logic [15:0] cfg_int_len = 16'd3;
  logic        frame_start = 1'b0;
  logic        short_frame = 1'b0;
  logic        long_frame = 1'b0;
  logic [4:0]  frame_tag;
  logic        frame_tag_valid;
  logic        swap_req = 1'b0;
  logic        swap_ack = 1'b0;
  logic        swap_idle;
  logic        frame_done = 1'b0;
  logic        frame_done_accum = 1'b0;
  logic        saturated = 1'b0;
  logic        overrun = 1'b0;
  logic        clipped = 1'b0;
  logic        image_sent = 1'b0;
  logic [5:0]  err_clear = 6'd0;
  logic [5:0]  err_flags;
  logic        synced;
  logic [31:0] frame_count;
  logic [31:0] image_count;
  logic [31:0] drop_count;
  logic [31:0] bad_frame_count;

  int errors = 0;
  int frames = 0;
  logic auto_done = 1'b1;

  frame_control dut (
    .clk              (clk),
    .rst              (rst),
    .blk_rst          (blk_rst),
    .sync_in          (sync_in),
    .cfg_enable       (cfg_enable),
    .cfg_int_len      (cfg_int_len),
    .frame_start      (frame_start),
    .short_frame      (short_frame),
    .long_frame       (long_frame),
    .frame_tag        (frame_tag),
    .frame_tag_valid  (frame_tag_valid),
    .swap_req         (swap_req),
    .swap_ack         (swap_ack),
    .swap_idle        (swap_idle),
    .frame_done       (frame_done),
    .frame_done_accum (frame_done_accum),
    .saturated        (saturated),
    .overrun          (overrun),
    .clipped          (clipped),
    .image_sent       (image_sent),
    .err_clear        (err_clear),
    .err_flags        (err_flags),
    .synced           (synced),
    .frame_count      (frame_count),
    .image_count      (image_count),
    .drop_count      (drop_count),
    .bad_frame_count  (bad_frame_count)
  );

  always #5 clk = ~clk;

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("  FAIL %s: got %0h, expected %0h", what, got, expected);
      errors++;
    end
  endtask

  // Run one frame of 16 cycles with its start in cycle 8
  // A sync edge at offset s (registered) marks this frame for s <= 0 and the next one for s > 0.
  task automatic frame(input int sync_at, input logic [4:0] expected, input logic expect_lost);
    logic [5:0] flags_before;
    logic [4:0] tag_seen;
    logic       tag_seen_valid;

    flags_before = err_flags;
    tag_seen_valid = 1'b0;
    tag_seen = 5'd0;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      frame_start = i == START;
      sync_in = (sync_at != NONE) && (i == START + sync_at - 1);
      if (frame_tag_valid) begin
        tag_seen = frame_tag;
        tag_seen_valid = 1'b1;
      end
    end
    @(negedge clk);
    frame_start = 1'b0;
    sync_in = 1'b0;
    frames++;
    expect_value($sformatf("tag valid of frame %0d", frames), 32'(tag_seen_valid), 32'd1);
    expect_value($sformatf("tag of frame %0d", frames), 32'(tag_seen), 32'(expected));
    expect_value($sformatf("loss of sync at frame %0d", frames), 32'(err_flags[0] & ~flags_before[0]),
                 32'(expect_lost));
    err_clear = 6'b000001;
    frame_done = auto_done;
    frame_done_accum = tag_seen[0];
    @(negedge clk);
    frame_done = 1'b0;
    @(negedge clk);
    err_clear = 6'd0;
  endtask

  initial begin
    logic [31:0] count_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    blk_rst = 1'b0;

    $display("frame_control: disabled");
    frame(0, DROP, 0);
    frame(NONE, DROP, 0);
    expect_value("synced while disabled", 32'(synced), 32'd0);
    expect_value("swap_idle while disabled", 32'(swap_idle), 32'd1);
    expect_value("frame count", frame_count, 32'd2);

    $display("frame_control: enable waits for sync");
    cfg_enable = 1'b1;
    frame(NONE, DROP, 0);
    frame(NONE, DROP, 0);
    frame(-5, FIRST, 0);
    expect_value("synced", 32'(synced), 32'd1);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: sync in the frame start cycle");
    frame(0, FIRST, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: doubled sync");
    frame(-7, FIRST, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    for (int i = 0; i < 3; i++) begin
      @(negedge clk);
      sync_in = 1'b1;
      @(negedge clk);
      sync_in = 1'b0;
    end
    frame(NONE, FIRST, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: early sync realigns");
    frame(-2, FIRST, 0);
    frame(3, MIDDLE, 0);
    frame(NONE, FIRST, 1);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: late sync");
    frame(1, FIRST, 1);
    frame(NONE, FIRST, 1);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: missing sync");
    frame(NONE, FIRST, 1);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-1, FIRST, 0);

    $display("frame_control: integration length sampled at count 0");
    cfg_int_len = 16'd5;
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-3, FIRST, 0);
    cfg_int_len = 16'd3;
    frame(NONE, MIDDLE, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-3, FIRST, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);

    $display("frame_control: disable in mid-integration");
    frame(-3, FIRST, 0);
    cfg_enable = 1'b0;
    frame(NONE, DROP, 0);
    cfg_enable = 1'b1;
    frame(NONE, DROP, 0);
    frame(NONE, DROP, 0);
    frame(-1, FIRST, 0);
    frame(NONE, MIDDLE, 0);

    $display("frame_control: swap tagged once per request");
    swap_req = 1'b1;
    expect_value("swap_idle while synced", 32'(swap_idle), 32'd0);
    frame(NONE, LAST, 0);
    frame(-4, FIRST_SWAP, 0);
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-4, FIRST, 0);
    swap_req = 1'b0;
    @(negedge clk);
    swap_req = 1'b1;
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-4, FIRST_SWAP, 0);
    swap_ack = 1'b1;
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    frame(-4, FIRST, 0);
    swap_req = 1'b0;
    swap_ack = 1'b0;

    $display("frame_control: frames in flight");
    auto_done = 1'b0;
    frame(NONE, MIDDLE, 0);
    frame(NONE, LAST, 0);
    cfg_enable = 1'b0;
    @(negedge clk);
    expect_value("swap_idle with frames in flight", 32'(swap_idle), 32'd0);
    for (int i = 0; i < 2; i++) begin
      frame_done = 1'b1;
      frame_done_accum = i != 0;
      @(negedge clk);
      frame_done = 1'b0;
      @(negedge clk);
      expect_value("swap_idle while draining", 32'(swap_idle), 32'd0);
    end
    frame_done = 1'b1;
    frame_done_accum = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    @(negedge clk);
    expect_value("swap_idle when drained", 32'(swap_idle), 32'd1);
    auto_done = 1'b1;

    $display("frame_control: error bits and counters");
    err_clear = 6'b111111;
    @(negedge clk);
    err_clear = 6'd0;
    short_frame = 1'b1;
    @(negedge clk);
    short_frame = 1'b0;
    long_frame = 1'b1;
    @(negedge clk);
    long_frame = 1'b0;
    overrun = 1'b1;
    saturated = 1'b1;
    clipped = 1'b1;
    image_sent = 1'b1;
    @(negedge clk);
    overrun = 1'b0;
    saturated = 1'b0;
    clipped = 1'b0;
    image_sent = 1'b0;
    @(negedge clk);
    expect_value("error bits", 32'(err_flags), 32'h3E);
    expect_value("bad frames", bad_frame_count, 32'd2);
    expect_value("drops", drop_count, 32'd1);
    expect_value("images", image_count, 32'd1);
    err_clear = 6'b000100;
    saturated = 1'b1;
    @(negedge clk);
    err_clear = 6'b001000;
    saturated = 1'b0;
    @(negedge clk);
    err_clear = 6'd0;
    expect_value("set wins over clear", 32'(err_flags), 32'h36);

    $display("frame_control: core reset keeps errors and counters");
    cfg_enable = 1'b1;
    frame(-2, FIRST, 0);
    count_before = frame_count;
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
    expect_value("errors kept", 32'(err_flags), 32'h36);
    expect_value("frames kept", frame_count, count_before);
    expect_value("synced cleared", 32'(synced), 32'd0);
    expect_value("swap_idle after core reset", 32'(swap_idle), 32'd1);
    frame(NONE, DROP, 0);
    frame(0, FIRST, 0);
    frame(NONE, MIDDLE, 0);

    if (errors == 0) begin
      $display("PASS frame_control");
      $finish;
    end else begin
      $display("FAIL frame_control: %0d errors", errors);
      $fatal(1, "frame_control failed");
    end
  end

endmodule
