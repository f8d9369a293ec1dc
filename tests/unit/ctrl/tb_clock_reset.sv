// Clock and reset unit test
`timescale 1ns / 1ps

module tb_clock_reset;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic ctrl_clk;
  logic ctrl_rst;
  logic ctrl_port_en;
  logic core_rst;
  logic core_blk_rst;
  logic core_port_en;
  logic core_reset_cmd = 1'b0;
  logic core_reset_busy;
  logic close_req;
  logic close_done = 1'b0;

  int errors = 0;
  int close_delay = 0;

  clock_reset dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .ctrl_port_en    (ctrl_port_en),
    .core_rst        (core_rst),
    .core_blk_rst    (core_blk_rst),
    .core_port_en    (core_port_en),
    .core_reset_cmd  (core_reset_cmd),
    .core_reset_busy (core_reset_busy),
    .close_req       (close_req),
    .close_done      (close_done)
  );

  always #5 core_clk = ~core_clk;

  // Model the image closing with a programmable delay
  always @(posedge core_clk) begin
    if (!close_req) begin
      close_done <= 1'b0;
    end else if (close_delay > 0) begin
      close_delay <= close_delay - 1;
    end else begin
      close_done <= 1'b1;
    end
  end

  task automatic check(input string what, input logic got, input logic expected);
    if (got !== expected) begin
      $display("  FAIL %s: got %b, expected %b", what, got, expected);
      errors++;
    end
  endtask

  // Sample between edges: the value after edge k is what edge k+1 sees
  task automatic release_and_check(input int low_cycles);
    logic [16:0] ctrl_clk_seen;
    logic [16:0] ctrl_rst_seen;
    logic [16:0] core_rst_seen;
    logic [16:0] blk_rst_seen;
    logic [16:0] ctrl_en_seen;
    logic [16:0] core_en_seen;

    @(negedge core_clk);
    #1;
    rst_n = 1'b0;
    #0.1;
    check("ctrl_port_en falls with rst_n", ctrl_port_en, 1'b0);
    check("core_port_en falls with rst_n", core_port_en, 1'b0);
    repeat (low_cycles) @(negedge core_clk);
    rst_n = 1'b1;

    // The next rising edge is E0
    for (int k = 0; k < 17; k++) begin
      @(negedge core_clk);
      ctrl_clk_seen[k] = ctrl_clk;
      ctrl_rst_seen[k] = ctrl_rst;
      core_rst_seen[k] = core_rst;
      blk_rst_seen[k] = core_blk_rst;
      ctrl_en_seen[k] = ctrl_port_en;
      core_en_seen[k] = core_port_en;
    end

    for (int k = 2; k < 17; k++) begin
      check($sformatf("ctrl_clk after E%0d", k), ctrl_clk_seen[k], k[0] == 1'b1);
    end
    check("ctrl_rst seen at E5", ctrl_rst_seen[4], 1'b1);
    check("ctrl_rst seen at E7", ctrl_rst_seen[6], 1'b0);
    check("ctrl_port_en seen at E5", ctrl_en_seen[4], 1'b0);
    check("ctrl_port_en seen at E7", ctrl_en_seen[6], 1'b1);
    check("core_rst seen at E8", core_rst_seen[7], 1'b1);
    check("core_rst seen at E9", core_rst_seen[8], 1'b0);
    check("core_blk_rst seen at E8", blk_rst_seen[7], 1'b1);
    check("core_blk_rst seen at E9", blk_rst_seen[8], 1'b0);
    check("core_port_en seen at E8", core_en_seen[7], 1'b0);
    check("core_port_en seen at E9", core_en_seen[8], 1'b1);
    for (int k = 9; k < 17; k++) begin
      check($sformatf("core_rst after E%0d", k), core_rst_seen[k], 1'b0);
      check($sformatf("ctrl_rst after E%0d", k), ctrl_rst_seen[k], 1'b0);
    end
  endtask

  // Issue CMD.CORE_RESET as a one ctrl cycle level and follow the sequence
  task automatic core_reset_sequence(input int delay);
    int busy_cycles;
    int rst_cycles;
    int first_rst;
    int last_rst;
    int busy_end;
    int close_seen;

    close_delay = delay;
    @(posedge ctrl_clk);
    #1;
    core_reset_cmd = 1'b1;
    @(posedge ctrl_clk);
    #1;
    core_reset_cmd = 1'b0;

    busy_cycles = 0;
    rst_cycles = 0;
    first_rst = -1;
    last_rst = -1;
    busy_end = -1;
    close_seen = -1;
    for (int k = 0; k < 80; k++) begin
      @(negedge core_clk);
      if (core_reset_busy) begin
        busy_cycles++;
      end
      if (close_req && close_done && close_seen < 0) begin
        close_seen = k;
      end
      if (core_rst) begin
        rst_cycles++;
        if (first_rst < 0) begin
          first_rst = k;
        end
        last_rst = k;
        check("close_req dropped during core_rst", close_req, 1'b0);
        check("core_port_en low during core_rst", core_port_en, 1'b0);
      end
      if (busy_cycles > 0 && !core_reset_busy && busy_end < 0) begin
        busy_end = k;
      end
      check("core_blk_rst stays low", core_blk_rst, 1'b0);
      check("ctrl_rst stays low", ctrl_rst, 1'b0);
    end
    $display("  close done at %0d, core_rst %0d..%0d, busy ends at %0d", close_seen, first_rst, last_rst, busy_end);
    if (rst_cycles != 16) begin
      $display("  FAIL core_rst lasted %0d cycles, expected 16", rst_cycles);
      errors++;
    end
    if (close_seen < 0 || first_rst <= close_seen) begin
      $display("  FAIL core_rst started before close_done");
      errors++;
    end
    if (busy_end != last_rst + 2) begin
      $display("  FAIL busy cleared at %0d, expected %0d", busy_end, last_rst + 2);
      errors++;
    end
  endtask

  initial begin
    int seed_cycles;

    $display("clock_reset: power-up release");
    seed_cycles = 2 + $urandom_range(0, 5);
    repeat (seed_cycles) @(negedge core_clk);
    release_and_check(2);

    $display("clock_reset: rst_n at minimum length from each divider phase");
    for (int trial = 0; trial < 8; trial++) begin
      repeat (20 + trial) @(negedge core_clk);
      release_and_check(2 + trial % 3);
    end

    $display("clock_reset: core reset with image idle");
    repeat (10) @(negedge core_clk);
    core_reset_sequence(0);

    $display("clock_reset: core reset waiting for a held beat");
    repeat (10) @(negedge core_clk);
    core_reset_sequence(23);

    $display("clock_reset: rst_n during a core reset");
    repeat (10) @(negedge core_clk);
    close_delay = 100;
    @(posedge ctrl_clk);
    #1;
    core_reset_cmd = 1'b1;
    @(posedge ctrl_clk);
    #1;
    core_reset_cmd = 1'b0;
    repeat (5) @(negedge core_clk);
    check("busy while closing", core_reset_busy, 1'b1);
    release_and_check(2);
    check("busy cleared by rst_n", core_reset_busy, 1'b0);
    check("close_req cleared by rst_n", close_req, 1'b0);

    if (errors == 0) begin
      $display("PASS clock_reset");
      $finish;
    end else begin
      $display("FAIL clock_reset: %0d errors", errors);
      $fatal(1, "clock_reset failed");
    end
  end

endmodule
