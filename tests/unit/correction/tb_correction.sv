// Correction testbench

module tb_correction #(
  parameter int LANES = 2
);

  localparam int FRAMES = 5;
  localparam int CYCLES = 1024 / LANES;
  localparam int LATENCY = 6;

  logic                          clk = 1'b0;
  logic                          rst = 1'b1;
  logic                          blk_rst = 1'b1;
  logic                          in_valid = 1'b0;
  logic                          in_sof = 1'b0;
  logic                          in_eof = 1'b0;
  logic [4:0]                    in_tag = '0;
  logic [8:0]                    in_index = '0;
  logic                          in_odd = 1'b0;
  logic signed [LANES-1:0][15:0] x_re = '0;
  logic signed [LANES-1:0][15:0] x_im = '0;
  logic signed [LANES-1:0][15:0] y_re = '0;
  logic signed [LANES-1:0][15:0] y_im = '0;
  logic                          coef_wr = 1'b0;
  logic [8:0]                    coef_addr = '0;
  logic [127:0]                  coef_data = '0;
  logic                          swap_req = 1'b0;
  logic                          swap_ack;
  logic                          swap_idle = 1'b1;
  logic                          active_set;
  logic                          clipped;
  logic                          out_valid;
  logic                          out_sof;
  logic                          out_eof;
  logic [4:0]                    out_tag;
  logic [8:0]                    out_index;
  logic                          out_odd;
  logic signed [LANES-1:0][15:0] xc_re;
  logic signed [LANES-1:0][15:0] xc_im;
  logic signed [LANES-1:0][15:0] yc_re;
  logic signed [LANES-1:0][15:0] yc_im;

  correction #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .blk_rst    (blk_rst),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_sof     (in_sof),
    .in_eof     (in_eof),
    .in_tag     (in_tag),
    .in_index   (in_index),
    .in_odd     (in_odd),
    .x_re       (x_re),
    .x_im       (x_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .coef_wr    (coef_wr),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .swap_req   (swap_req),
    .swap_ack   (swap_ack),
    .swap_idle  (swap_idle),
    .active_set (active_set),
    .clipped    (clipped),
    .out_valid  (out_valid),
    .out_sof    (out_sof),
    .out_eof    (out_eof),
    .out_tag    (out_tag),
    .out_index  (out_index),
    .out_odd    (out_odd),
    .xc_re      (xc_re),
    .xc_im      (xc_im),
    .yc_re      (yc_re),
    .yc_im      (yc_im)
  );

  always #1 clk = !clk;

  // Vectors
  string        vectors;
  logic [127:0] coef_a [512];
  logic [127:0] coef_b [512];
  logic [127:0] coef_c [512];
  logic [127:0] inputs [3 * FRAMES * CYCLES];
  logic [127:0] expected [2 * FRAMES * CYCLES];
  logic [4:0]   frame_tag [FRAMES];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    $readmemh({vectors, "/coef_a.hex"}, coef_a);
    $readmemh({vectors, "/coef_b.hex"}, coef_b);
    $readmemh({vectors, "/coef_c.hex"}, coef_c);
    $readmemh({vectors, "/inputs.hex"}, inputs);
    $readmemh({vectors, "/expected.hex"}, expected);
    frame_tag[0] = 5'b00011;
    frame_tag[1] = 5'b00001;
    frame_tag[2] = 5'b10011;
    frame_tag[3] = 5'b00101;
    frame_tag[4] = 5'b00000;
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) $display("correction: ERROR cycle %0d: %s", cycle, what);
  endtask

  // Coefficient writes, each held for two core cycles like a ctrl level
  task automatic load_set(input logic [127:0] words [512]);
    for (int i = 0; i < 512; i++) begin
      @(posedge clk);
      coef_addr <= 9'(i);
      coef_data <= words[i];
      coef_wr <= 1'b1;
      repeat (2) @(posedge clk);
      coef_wr <= 1'b0;
      coef_data <= '1;
    end
  endtask

  // Four-phase swap as the ctrl side runs it
  task automatic swap(input bit idle, input bit expect_set);
    @(posedge clk);
    swap_idle <= idle;
    swap_req <= 1'b1;
    while (!swap_ack) @(posedge clk);
    if (active_set != expect_set) fail("active set after swap");
    repeat (2) @(posedge clk);
    swap_req <= 1'b0;
    while (swap_ack) @(posedge clk);
    swap_idle <= 1'b0;
  endtask

  // Input stream of one frame, with optional idle cycles
  longint in_cycle [$];

  task automatic send_frame(input int frame, input bit gaps);
    int line;
    for (int n = 0; n < CYCLES; n++) begin
      @(posedge clk);
      while (gaps && $urandom_range(3) == 0) begin
        in_valid <= 1'b0;
        in_sof <= 1'b0;
        in_eof <= 1'b0;
        in_tag <= 5'($urandom_range(31));
        @(posedge clk);
      end
      line = frame * CYCLES + n;
      in_valid <= 1'b1;
      in_sof <= n == 0;
      in_eof <= n == CYCLES - 1;
      in_tag <= (n == 0) ? frame_tag[frame] : 5'($urandom_range(31));
      in_odd <= inputs[3 * line][0];
      in_index <= inputs[3 * line + 1][8:0];
      for (int lane = 0; lane < LANES; lane++) begin
        {y_im[lane], y_re[lane], x_im[lane], x_re[lane]} <= inputs[3 * line + 2][64 * lane +: 64];
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_sof <= 1'b0;
    in_eof <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst && in_valid) in_cycle.push_back(cycle);
  end

  // Output checker
  int out_count = 0;
  int clip_count = 0;

  always @(posedge clk) begin
    int frame;
    int n;
    int line;
    longint sent;
    logic [63:0] want;
    logic [63:0] seen;
    if (!rst && out_valid) begin
      frame = out_count / CYCLES;
      n = out_count % CYCLES;
      line = out_count;
      if (in_cycle.size() == 0) begin
        fail("output without input");
      end else begin
        sent = in_cycle.pop_front();
        if (cycle - sent != LATENCY) fail($sformatf("latency %0d", cycle - sent));
      end
      if (out_sof != (n == 0) || out_eof != (n == CYCLES - 1)) fail("sof or eof misplaced");
      if (n == 0 && out_tag != frame_tag[frame]) fail($sformatf("tag %b", out_tag));
      if (out_index != inputs[3 * line + 1][8:0] || out_odd != inputs[3 * line][0]) fail("index or odd wrong");
      for (int lane = 0; lane < LANES; lane++) begin
        want = expected[2 * line + 1][64 * lane +: 64];
        seen = {yc_im[lane], yc_re[lane], xc_im[lane], xc_re[lane]};
        if (seen != want) fail($sformatf("frame %0d pair %0d lane %0d: %h, expected %h", frame, n, lane, seen, want));
      end
      if (clipped != expected[2 * line][0]) fail($sformatf("frame %0d pair %0d: clip %0d", frame, n, clipped));
      clip_count += int'(clipped);
      out_count++;
    end else if (!rst && clipped) begin
      fail("clip without output");
    end
  end

  // Sequence
  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    blk_rst <= 1'b0;
    @(posedge clk);
    if (active_set != 1'b0 || swap_ack != 1'b0) fail("reset state");

    $display("correction: LANES %0d, loading set a and swapping while idle", LANES);
    load_set(coef_a);
    swap(1'b1, 1'b1);
    $display("correction: loading set b into the shadow set");
    load_set(coef_b);

    $display("correction: frame 0 on set a");
    send_frame(0, 1'b0);

    $display("correction: swap requested, frame 1 without the swap bit stays on set a");
    swap_req <= 1'b1;
    send_frame(1, 1'b0);
    if (swap_ack || active_set != 1'b1) fail("swap taken without the swap bit");

    $display("correction: frame 2 with the swap bit moves to set b");
    send_frame(2, 1'b0);
    if (!swap_ack || active_set != 1'b0) fail("swap not taken at the frame with the swap bit");
    repeat (2) @(posedge clk);
    swap_req <= 1'b0;
    while (swap_ack) @(posedge clk);

    $display("correction: frame 3 with gaps on set b while set c is loaded");
    fork
      send_frame(3, 1'b1);
      load_set(coef_c);
    join

    $display("correction: core reset keeps the active set");
    repeat (8) @(posedge clk);
    rst <= 1'b1;
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (active_set != 1'b0) fail("active set lost in core reset");

    $display("correction: swap while idle, frame 4 on set c");
    swap(1'b1, 1'b1);
    send_frame(4, 1'b0);
    repeat (LATENCY + 4) @(posedge clk);

    if (out_count != FRAMES * CYCLES) fail($sformatf("%0d outputs, expected %0d", out_count, FRAMES * CYCLES));
    $display("correction: %0d pairs checked, %0d clipped, latency %0d", out_count, clip_count, LATENCY);
    if (errors == 0) begin
      $display("correction: PASS");
      $finish;
    end else begin
      $display("correction: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
