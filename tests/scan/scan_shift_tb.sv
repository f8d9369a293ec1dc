// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int COMPARED = 256;
  localparam int MAX_REPORTS = 5;

  // Ports
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         s_axis_tready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;

  efi_slice dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (16'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (16'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .sync_in        (1'b0)
  );

  // Shift clock at 100 MHz
  always #5 core_clk = ~core_clk;

  int lengths [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + COMPARED];
  int mismatches [CHAINS];
  int longest;
  int seed;
  int failed;

  initial begin
    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "scan: no +length%0d given", chain);
      end
      if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d is out of range", chain, lengths[chain]);
      end
      // Every scan flop has only QN, so each stage inverts
      inverts[chain] = lengths[chain][0];
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Draw one random stream a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + COMPARED; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom());
      end
      mismatches[chain] = 0;
    end
    $display("scan: shifting %0d bits into %0d chains, the longest %0d flops", longest + COMPARED, CHAINS,
             longest);

    // Shift, and compare each output once its chain is full
    for (int cycle = 0; cycle < longest + COMPARED; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = cycle - lengths[chain];
        if (first >= 0) begin
          if (scan_out[chain] !== (pattern[chain][first] ^ inverts[chain])) begin
            if (mismatches[chain] < MAX_REPORTS) begin
              $display("scan: chain %0d bit %0d came out as %b after %0d cycles, expected %b", chain, first,
                       scan_out[chain], lengths[chain], pattern[chain][first] ^ inverts[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end
    @(negedge core_clk);

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      compared = longest + COMPARED - lengths[chain];
      $display("scan: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, lengths[chain], compared,
               mismatches[chain]);
      failed += (mismatches[chain] != 0);
    end
    if (failed != 0) begin
      $display("scan: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan: chains failed");
    end
    $display("scan: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
