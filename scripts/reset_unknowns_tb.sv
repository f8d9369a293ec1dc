// Control outputs through reset

`timescale 1ps/1ps

module reset_unknowns_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 10;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_INT_LEN = 16'h0008;

  logic core_clk = 1'b0;
  logic rst_n;

  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic [15:0]  scan_out;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [15:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;

  efi_slice dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .sync_in        (1'b0)
  );

  // Core clock at 1.4 GHz
  always #357 core_clk = ~core_clk;

  // Watch the control outputs on every falling edge
  // Handshakes must be known from the first edge in reset. The other control outputs may wait until both
  // domains have left reset, because their registers need clock edges.
  logic check_handshakes = 1'b0;
  logic check_all = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always @(negedge core_clk) begin
    logic [6:0] handshakes;
    logic [6:0] others;
    handshakes = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                  s_axil_rvalid};
    others = {m_axis_tlast, m_axis_tuser, s_axil_bresp, s_axil_rresp};
    if (check_handshakes) begin
      checked_cycles++;
      if ($isunknown(handshakes) || (check_all && $isunknown(others))) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $error("reset: unknown at %0t: tready %b tvalid %b tlast %b tuser %b awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                 $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axil_awready, s_axil_wready,
                 s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp);
        end
      end
    end
  end

  // Assert reset from power-up, and release it just after a core edge
  task automatic reset_cycle(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #50 rst_n = 1'b1;
    repeat (RELEASE_CYCLES) @(posedge core_clk);
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge dut.ctrl_clk);
    #50;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge dut.ctrl_clk);
      if (s_axil_awready) s_axil_awvalid = 1'b0;
      if (s_axil_wready) s_axil_wvalid = 1'b0;
      #50;
    end
    while (!s_axil_bvalid) begin
      @(posedge dut.ctrl_clk);
      #50;
    end
    @(posedge dut.ctrl_clk);
    #50;
    s_axil_bready = 1'b0;
    $display("reset: write of %h to %h answered %b", data, address, s_axil_bresp);
  endtask

  task automatic axil_read(input logic [15:0] address);
    @(posedge dut.ctrl_clk);
    #50;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (s_axil_arvalid) begin
      @(posedge dut.ctrl_clk);
      if (s_axil_arready) s_axil_arvalid = 1'b0;
      #50;
    end
    while (!s_axil_rvalid) begin
      @(posedge dut.ctrl_clk);
      #50;
    end
    @(posedge dut.ctrl_clk);
    #50;
    s_axil_rready = 1'b0;
    $display("reset: read of %h gave %h, answered %b", address, s_axil_rdata, s_axil_rresp);
  endtask

  initial begin
    // Start from power-up
    // rst_n starts unknown and then falls, so that the synchronizers see the edge of their asynchronous reset.
    $display("reset: power-up with every register unknown");
    #100 check_handshakes = 1'b1;
    reset_cycle(RESET_CYCLES);
    check_all = 1'b1;
    $display("reset: both domains out of reset at %0t", $time);

    // Answer a write and a read
    axil_write(ADDR_INT_LEN, 32'd3);
    axil_read(ADDR_ID);
    repeat (20) @(posedge core_clk);

    // Reset again in mid-run
    $display("reset: second reset at %0t", $time);
    reset_cycle(RESET_CYCLES);
    axil_read(ADDR_INT_LEN);
    repeat (20) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $display("reset: FAIL, control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    end else begin
      $display("reset: PASS, control outputs known in all %0d cycles", checked_cycles);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5000000;
    $error("reset: the run did not finish");
    $finish;
  end

endmodule
