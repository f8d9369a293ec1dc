// Ingest unit test
`timescale 1ns / 1ps

module tb_ingest #(
  parameter int LANES = 2
);

  localparam int FRAME_CYCLES = 1024 / LANES;
  localparam int BLOCKS = 16 * (3 - LANES);

  logic                         clk = 1'b0;
  logic                         rst = 1'b1;
  logic                         blk_rst = 1'b1;
  logic                         stop = 1'b0;
  logic [63:0]                  tdata = '0;
  logic                         tvalid = 1'b0;
  logic                         tlast = 1'b0;
  logic                         tready;
  logic [255:0]                 cfg_mask = '0;
  logic                         mask_req = 1'b0;
  logic                         mask_ack;
  logic                         frame_start;
  logic                         short_frame;
  logic                         long_frame;
  logic [4:0]                   frame_tag = '0;
  logic                         frame_tag_valid = 1'b0;
  logic                         slot_next;
  logic                         row_valid;
  logic                         row_sof;
  logic                         row_eof;
  logic                         row_void;
  logic [4:0]                   row_tag;
  logic [3:0]                   row_pair;
  logic                         row_odd;
  logic signed [LANES-1:0][3:0] x_re;
  logic signed [LANES-1:0][3:0] x_im;
  logic signed [LANES-1:0][3:0] y_re;
  logic signed [LANES-1:0][3:0] y_im;

  ingest #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst             (rst),
    .blk_rst         (blk_rst),
    .port_en         (~rst),
    .stop            (stop),
    .scan_en         (1'b0),
    .s_axis_tdata    (tdata),
    .s_axis_tvalid   (tvalid),
    .s_axis_tlast    (tlast),
    .s_axis_tready   (tready),
    .cfg_mask        (cfg_mask),
    .mask_req        (mask_req),
    .mask_ack        (mask_ack),
    .frame_start     (frame_start),
    .short_frame     (short_frame),
    .long_frame      (long_frame),
    .frame_tag       (frame_tag),
    .frame_tag_valid (frame_tag_valid),
    .slot_next       (slot_next),
    .start_ok        (1'b1),
    .row_valid       (row_valid),
    .row_sof         (row_sof),
    .row_eof         (row_eof),
    .row_void        (row_void),
    .row_tag         (row_tag),
    .row_pair        (row_pair),
    .row_odd         (row_odd),
    .x_re            (x_re),
    .x_im            (x_im),
    .y_re            (y_re),
    .y_im            (y_im)
  );

  always #5 clk = ~clk;

  int          errors = 0;
  longint      cycle = 0;
  int          slot = 0;

  // Free-running slot counter of the row transform
  always @(posedge clk) begin
    cycle <= cycle + 1;
    slot <= (slot + 1) % 32;
  end

  assign slot_next = slot == 31;

  task automatic fail(input string what);
    $display("  FAIL %s (cycle %0d)", what, cycle);
    errors++;
  endtask

  // Answer each frame start with a tag, as the frame control does
  int tags_issued = 0;

  always @(posedge clk) begin
    frame_tag_valid <= frame_start & ~rst;
    if (frame_start && !rst) begin
      frame_tag <= 5'((tags_issued * 7 + 1) & 5'b10111);
      tags_issued <= tags_issued + 1;
    end
  end

  // Reference of the framing rules, built from the handshakes
  // Frames are kept in a ring of four, because a frame's first pairs are presented before its last beat.
  logic [63:0]  reference_beats [4][64];
  logic         reference_void [4];
  logic [4:0]   reference_tag [4];
  logic [255:0] current_mask;
  logic [255:0] working_mask = '0;
  int           beat_index = 0;
  bit           discarding = 1'b0;
  int           frames_started = 0;
  int           frames_seen = 0;
  int           short_expected = 0;
  int           long_expected = 0;
  int           short_seen = 0;
  int           long_seen = 0;
  int           starts_seen = 0;
  bit           start_due = 1'b0;
  bit           short_due = 1'b0;
  bit           long_due = 1'b0;

  always @(posedge clk) begin
    int f;
    logic [63:0] beat;

    // Check that each frame event follows its handshake by one cycle
    if (!rst && (frame_start !== start_due || short_frame !== short_due || long_frame !== long_due)) begin
      fail($sformatf("frame events %0b%0b%0b, expected %0b%0b%0b", frame_start, short_frame, long_frame, start_due,
                     short_due, long_due));
    end
    start_due = 1'b0;
    short_due = 1'b0;
    long_due = 1'b0;

    if (!rst && tvalid && tready) begin
      if (discarding) begin
        if (tlast) begin
          discarding = 1'b0;
        end
      end else begin
        if (beat_index == 0) begin
          start_due = 1'b1;
          if (mask_req && !mask_ack) begin
            working_mask = cfg_mask;
          end
          current_mask = working_mask;
          f = frames_started % 4;
          reference_void[f] = 1'b0;
          reference_tag[f] = 5'((frames_started * 7 + 1) & 5'b10111);
          for (int b = 0; b < 64; b++) begin
            reference_beats[f][b] = 64'd0;
          end
          frames_started++;
        end
        f = (frames_started - 1) % 4;
        beat = tdata;
        for (int j = 0; j < 4; j++) begin
          if (current_mask[4 * beat_index + j]) begin
            beat[16*j+:16] = 16'd0;
          end
        end
        reference_beats[f][beat_index] = beat;
        if (tlast && beat_index != 63) begin
          reference_void[f] = 1'b1;
          short_expected++;
          short_due = 1'b1;
          frames_seen++;
          beat_index = 0;
        end else if (!tlast && beat_index == 63) begin
          reference_void[f] = 1'b1;
          long_expected++;
          long_due = 1'b1;
          discarding = 1'b1;
          frames_seen++;
          beat_index = 0;
        end else if (beat_index == 63) begin
          frames_seen++;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
    if (!rst && frame_start) begin
      starts_seen++;
    end
    if (!rst && short_frame) begin
      short_seen++;
    end
    if (!rst && long_frame) begin
      long_seen++;
    end
  end

  // Check the row stream against the reference
  int          block = -1;
  int          point = 0;
  bit          in_frame = 1'b0;
  int          frames_checked = 0;
  longint      sof_cycle [$];

  function automatic logic [15:0] grid_point(input int row, input int col);
    if (row >= 16 || col >= 16) begin
      return 16'd0;
    end
    return reference_beats[frames_checked % 4][4 * row + col / 4][16*(col%4)+:16];
  endfunction

  always @(posedge clk) begin
    int k;
    int odd;
    int pair;
    logic [15:0] expected;
    logic [15:0] got;

    if (!rst && row_valid) begin
      if (row_sof) begin
        if (in_frame) begin
          fail("row_sof inside a frame");
        end
        if (frames_started <= frames_checked) begin
          fail("row_sof with no frame accepted");
        end
        in_frame = 1'b1;
        block = 0;
        point = 0;
        sof_cycle.push_back(cycle);
        if (row_tag !== reference_tag[frames_checked % 4]) begin
          fail($sformatf("row_tag %0h, expected %0h", row_tag, reference_tag[frames_checked % 4]));
        end
      end
      if (!in_frame) begin
        fail("row_valid outside a frame");
      end
      if (point == 0 && slot != 0) begin
        fail($sformatf("block started at slot position %0d", slot));
      end
      k = (LANES == 2) ? block : block / 2;
      odd = (LANES == 2) ? 0 : block % 2;
      pair = (k % 2 == 1) ? 8 + k / 2 : k / 2;
      if (row_pair != 4'(pair) || row_odd != 1'(odd)) begin
        fail($sformatf("block %0d carries pair %0d odd %0d, expected %0d %0d", block, row_pair, row_odd, pair, odd));
      end
      for (int lane = 0; lane < LANES; lane++) begin
        expected = grid_point(2 * pair + lane + odd, point);
        got = {y_im[lane], y_re[lane], x_im[lane], x_re[lane]};
        if (got !== expected) begin
          fail($sformatf("frame %0d block %0d point %0d lane %0d: %04h, expected %04h", frames_checked, block,
                         point, lane, got, expected));
        end
      end
      if (row_eof !== (block == BLOCKS - 1 && point == 31)) begin
        fail($sformatf("row_eof %0b at block %0d point %0d", row_eof, block, point));
      end
      if (row_eof && row_void !== reference_void[frames_checked % 4]) begin
        fail($sformatf("row_void %0b, expected %0b", row_void, reference_void[frames_checked % 4]));
      end
      point++;
      if (point == 32) begin
        point = 0;
        block++;
        if (block == BLOCKS) begin
          in_frame = 1'b0;
          frames_checked++;
        end
      end
    end else if (!rst && in_frame && point != 0) begin
      fail("row_valid dropped inside a block");
    end
  end

  // Offer beats, back to back, one every spacing cycles, or with random gaps of up to three cycles (spacing 0)
  task automatic send_frame(input int beats, input int last_at, input int spacing);
    int gap;
    for (int b = 0; b < beats; b++) begin
      tdata = {$urandom, $urandom};
      tlast = (b == last_at);
      tvalid = 1'b1;
      do @(posedge clk); while (!tready);
      #1;
      tvalid = 1'b0;
      gap = (spacing == 0) ? $urandom_range(3) : spacing - 1;
      if (gap > 0) begin
        repeat (gap) @(posedge clk);
        #1;
      end
      if (b == last_at) begin
        break;
      end
    end
  endtask

  task automatic drain();
    int wait_cycles;
    wait_cycles = 0;
    while ((frames_checked < frames_seen || in_frame) && wait_cycles < 8 * FRAME_CYCLES) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (frames_checked != frames_seen) begin
      fail($sformatf("%0d frames accepted, %0d presented", frames_seen, frames_checked));
    end
  endtask

  task automatic throughput(input string name, input int spacing);
    longint first;
    longint last;
    int count;
    sof_cycle.delete();
    for (int f = 0; f < 12; f++) begin
      send_frame(64, 63, spacing);
    end
    drain();
    count = sof_cycle.size();
    first = sof_cycle[3];
    last = sof_cycle[count - 1];
    $display("  %s: %0d frames, %0.1f cycles per frame after the third", name, count,
             real'(last - first) / real'(count - 4));
    if (last - first > longint'(FRAME_CYCLES * (count - 4))) begin
      fail($sformatf("%s does not sustain %0d cycles per frame", name, FRAME_CYCLES));
    end
  endtask

  initial begin
    int starts_before;

    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    blk_rst = 1'b0;

    $display("ingest LANES=%0d: throughput", LANES);
    throughput("back to back", 1);
    throughput("one beat every 8 cycles", 8);

    $display("ingest LANES=%0d: early and late tlast", LANES);
    send_frame(64, 0, 1);
    send_frame(64, 5, 3);
    send_frame(64, 63, 1);
    send_frame(64, 7, 1);
    send_frame(64, 8, 2);
    send_frame(70, 69, 1);
    send_frame(64, 62, 1);
    send_frame(65, 64, 5);
    send_frame(64, 63, 8);
    send_frame(100, 99, 1);
    send_frame(64, 63, 1);
    drain();
    if (short_seen != short_expected || long_seen != long_expected) begin
      fail($sformatf("short %0d long %0d pulses, expected %0d %0d", short_seen, long_seen, short_expected,
                     long_expected));
    end
    $display("  short frames %0d, long frames %0d", short_seen, long_seen);

    $display("ingest LANES=%0d: random gaps, short frames back to back", LANES);
    for (int f = 0; f < 6; f++) begin
      send_frame(64, 63, 0);
      send_frame(64, $urandom_range(2), 0);
      send_frame(64, $urandom_range(8, 62), 0);
      send_frame(80, 64 + $urandom_range(15), 0);
    end
    drain();

    $display("ingest LANES=%0d: mask commit at a frame start", LANES);
    for (int w = 0; w < 8; w++) begin
      cfg_mask[32*w+:32] = $urandom;
    end
    send_frame(64, 63, 1);
    fork
      send_frame(64, 63, 2);
      begin
        do @(posedge clk); while (!frame_start);
        repeat (20) @(posedge clk);
        #1;
        mask_req = 1'b1;
      end
    join
    if (mask_ack) begin
      fail("mask_ack before a frame start");
    end
    send_frame(64, 63, 1);
    if (!mask_ack) begin
      fail("mask_ack missing after the frame start");
    end
    mask_req = 1'b0;
    repeat (3) @(posedge clk);
    if (mask_ack) begin
      fail("mask_ack held after mask_req fell");
    end
    cfg_mask = '1;
    send_frame(64, 63, 1);
    send_frame(64, 10, 1);
    drain();

    $display("ingest LANES=%0d: core reset between frames keeps the mask", LANES);
    starts_before = starts_seen;
    stop = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    rst = 1'b0;
    stop = 1'b0;
    send_frame(64, 63, 1);
    send_frame(64, 63, 4);
    drain();
    if (starts_seen - starts_before != 2) begin
      fail("frame starts after core reset");
    end

    $display("ingest LANES=%0d: %0d frames accepted, %0d presented", LANES, frames_seen, frames_checked);
    if (errors == 0 && starts_seen == frames_seen) begin
      $display("PASS ingest LANES=%0d", LANES);
      $finish;
    end else begin
      $display("FAIL ingest LANES=%0d: %0d errors, %0d frame starts", LANES, errors, starts_seen);
      $fatal(1, "ingest failed");
    end
  end

endmodule
