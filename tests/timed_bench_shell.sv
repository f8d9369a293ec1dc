// Routed netlist behind the slice's ports

`timescale 1ns/1ps

module efi_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         sync_in
);

  // Read the offsets
  // The bench drives its inputs at its falling edge and samples the outputs at its rising edge, as if every
  // register took the rising edge at once. The clock port gets the bench clock late by layout_clock_delay_ns, so
  // that the mean core_clk arrival at the registers falls a quarter period after the bench's rising edge. Inputs
  // then change a quarter period after the registers' edge and outputs are sampled a quarter period before the
  // next, inside every core port budget. The AXI4-Lite inputs are delayed by layout_ctrl_delay_ns more, the lag
  // of the mean ctrl_clk arrival, so that they keep the same phase to the ctrl registers.
  real clock_delay_ns = 0.0;
  real ctrl_delay_ns = 0.0;

  initial begin
    if (!$value$plusargs("layout_clock_delay_ns=%f", clock_delay_ns)
        || !$value$plusargs("layout_ctrl_delay_ns=%f", ctrl_delay_ns)) begin
      $fatal(1, "timed bench: layout_clock_delay_ns and layout_ctrl_delay_ns must be given");
    end
    $display("timed bench: clock port %.1f ps after the bench clock, AXI4-Lite inputs %.1f ps after the others",
             1000.0 * clock_delay_ns, 1000.0 * ctrl_delay_ns);
  end

  // Report each reset assertion
  // The assertion is asynchronous, so the registers that take its first effects may see a timing-check
  // violation at the next edges. The run's judge sets those apart by these times.
  always @(negedge rst_n) begin
    $display("timed bench: rst_n fell at %0.0f ps", 1000.0 * $realtime);
  end

  // Delay the clock and the AXI4-Lite inputs
  // Nonblocking assignments delay without swallowing pulses shorter than the delay. The AXI4-Lite copies take
  // the bench's starting values at once, because those raise no event.
  logic layout_clk = 1'b0;
  logic [15:0] awaddr;
  logic awvalid;
  logic [31:0] wdata;
  logic [3:0] wstrb;
  logic wvalid;
  logic bready;
  logic [15:0] araddr;
  logic arvalid;
  logic rready;

  initial begin
    {awaddr, awvalid, wdata, wstrb, wvalid, bready, araddr, arvalid, rready} =
      {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
       s_axil_araddr, s_axil_arvalid, s_axil_rready};
  end

  always @(core_clk) begin
    layout_clk <= #(clock_delay_ns) core_clk;
  end

  always @(s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
           s_axil_araddr, s_axil_arvalid, s_axil_rready) begin
    {awaddr, awvalid, wdata, wstrb, wvalid, bready, araddr, arvalid, rready} <= #(ctrl_delay_ns)
      {s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready,
       s_axil_araddr, s_axil_arvalid, s_axil_rready};
  end

  efi_slice_layout u_layout (
    .core_clk       (layout_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (rready),
    .sync_in        (sync_in)
  );

endmodule
