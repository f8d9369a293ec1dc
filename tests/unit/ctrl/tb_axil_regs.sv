// Register block unit test
`timescale 1ns / 1ps

module tb_axil_regs #(
  parameter int LANES = 2
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ctrl_clk;
  logic         ctrl_rst;
  logic         ctrl_port_en;
  logic         core_rst;
  logic         core_blk_rst;
  logic         core_port_en;
  logic         core_reset_cmd;
  logic         core_reset_busy;
  logic         close_req;
  logic         close_done = 1'b0;

  logic [15:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [15:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;

  logic         cfg_enable;
  logic [15:0]  cfg_int_len;
  logic [255:0] cfg_mask;
  logic         mask_req;
  logic         mask_ack = 1'b0;
  logic         swap_req;
  logic         swap_ack = 1'b0;
  logic         coef_wr;
  logic [8:0]   coef_addr;
  logic [127:0] coef_data;
  logic [5:0]   err_clear;
  logic [5:0]   err_flags = '0;
  logic [5:0]   err_set = '0;
  logic         active_set = 1'b0;

  logic [255:0] working_mask = '0;
  int           ack_delay = 4;
  int           swap_count = 0;
  int           coef_cycles = 0;
  int           coef_writes = 0;
  logic [8:0]   coef_seen_addr;
  logic [127:0] coef_seen_data;
  int           reset_cmd_cycles = 0;
  int           errors = 0;

  clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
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

  axil_regs #(.LANES(LANES)) dut (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .ctrl_port_en    (ctrl_port_en),
    .scan_en         (1'b0),
    .s_axil_awaddr   (awaddr),
    .s_axil_awvalid  (awvalid),
    .s_axil_awready  (awready),
    .s_axil_wdata    (wdata),
    .s_axil_wstrb    (wstrb),
    .s_axil_wvalid   (wvalid),
    .s_axil_wready   (wready),
    .s_axil_bresp    (bresp),
    .s_axil_bvalid   (bvalid),
    .s_axil_bready   (bready),
    .s_axil_araddr   (araddr),
    .s_axil_arvalid  (arvalid),
    .s_axil_arready  (arready),
    .s_axil_rdata    (rdata),
    .s_axil_rresp    (rresp),
    .s_axil_rvalid   (rvalid),
    .s_axil_rready   (rready),
    .cfg_enable      (cfg_enable),
    .cfg_int_len     (cfg_int_len),
    .cfg_mask        (cfg_mask),
    .mask_req        (mask_req),
    .mask_ack        (mask_ack),
    .swap_req        (swap_req),
    .swap_ack        (swap_ack),
    .coef_wr         (coef_wr),
    .coef_addr       (coef_addr),
    .coef_data       (coef_data),
    .core_reset_cmd  (core_reset_cmd),
    .core_reset_busy (core_reset_busy),
    .err_clear       (err_clear),
    .err_flags       (err_flags),
    .active_set      (active_set),
    .synced          (1'b1),
    .dump_busy       (1'b0),
    .frame_count     (32'h1111_0001),
    .image_count     (32'h2222_0002),
    .drop_count      (32'h3333_0003),
    .bad_frame_count (32'h4444_0004)
  );

  always #5 core_clk = ~core_clk;

  // Model the core side of the handshakes
  int   swap_wait = 0;
  int   mask_wait = 0;
  int   close_wait = 0;
  int   close_delay = 0;
  logic swap_req_seen = 1'b0;
  logic mask_req_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!close_req) begin
      close_done <= 1'b0;
      close_wait <= 0;
    end else if (close_wait == close_delay) begin
      close_done <= 1'b1;
    end else begin
      close_wait <= close_wait + 1;
    end

    if (swap_req && !swap_req_seen && swap_ack) begin
      $display("  FAIL swap_req raised while swap_ack was high");
      errors++;
    end
    if (mask_req && !mask_req_seen && mask_ack) begin
      $display("  FAIL mask_req raised while mask_ack was high");
      errors++;
    end
    swap_req_seen <= swap_req;
    mask_req_seen <= mask_req;
    err_flags <= (err_flags & ~err_clear) | err_set;

    if (!swap_req) begin
      swap_ack <= 1'b0;
      swap_wait <= 0;
    end else if (!swap_ack) begin
      if (swap_wait == ack_delay) begin
        swap_ack <= 1'b1;
        active_set <= ~active_set;
        swap_count <= swap_count + 1;
      end else begin
        swap_wait <= swap_wait + 1;
      end
    end

    if (!mask_req) begin
      mask_ack <= 1'b0;
      mask_wait <= 0;
    end else if (!mask_ack) begin
      if (mask_wait == ack_delay) begin
        mask_ack <= 1'b1;
        working_mask <= cfg_mask;
      end else begin
        mask_wait <= mask_wait + 1;
      end
    end

    if (coef_wr && !ctrl_rst) begin
      coef_cycles <= coef_cycles + 1;
      if (coef_cycles % 2 == 0) begin
        coef_writes <= coef_writes + 1;
        coef_seen_addr <= coef_addr;
        coef_seen_data <= coef_data;
      end
    end else if (coef_cycles % 2 != 0) begin
      $display("  FAIL coef_wr lasted an odd number of core cycles");
      errors++;
      coef_cycles <= 0;
    end

    if (core_reset_cmd) begin
      reset_cmd_cycles <= reset_cmd_cycles + 1;
    end
  end

  task automatic expect_value(input string what, input logic [127:0] got, input logic [127:0] expected);
    if (got !== expected) begin
      $display("  FAIL %s: got %0h, expected %0h", what, got, expected);
      errors++;
    end
  endtask

  // Drive one write; the data may come some cycles after the address
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int data_lag, output logic [1:0] resp);
    fork
      begin
        awaddr = addr;
        awvalid = 1'b1;
        do @(posedge ctrl_clk); while (!awready);
        #1;
        awvalid = 1'b0;
      end
      begin
        repeat (data_lag) @(posedge ctrl_clk);
        #1;
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
        do @(posedge ctrl_clk); while (!wready);
        #1;
        wvalid = 1'b0;
      end
    join
    bready = 1'b1;
    while (!bvalid) @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    resp = bresp;
    #1;
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    araddr = addr;
    arvalid = 1'b1;
    do @(posedge ctrl_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    data = rdata;
    resp = rresp;
    #1;
    rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, resp);
    expect_value($sformatf("bresp of write %0h to %04h", data, addr), 128'(resp), 128'(expected));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    expect_value($sformatf("rdata of %04h", addr), 128'(data), 128'(expected_data));
    expect_value($sformatf("rresp of %04h", addr), 128'(resp), 128'(expected_resp));
  endtask

  // Present a write and a read in the same cycle
  task automatic write_read_together(input logic [15:0] waddr, input logic [31:0] data, input logic [15:0] raddr,
                                     output logic [31:0] read_data, output logic [1:0] write_resp,
                                     output logic [1:0] read_resp);
    awaddr = waddr;
    wdata = data;
    wstrb = 4'hF;
    araddr = raddr;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    @(posedge ctrl_clk);
    if (!(awready && wready && arready)) begin
      $display("  FAIL the three channels were not accepted in one cycle");
      errors++;
    end
    #1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b1;
    rready = 1'b1;
    fork
      begin
        while (!bvalid) @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        write_resp = bresp;
      end
      begin
        while (!rvalid) @(posedge ctrl_clk);
        @(posedge ctrl_clk);
        read_data = rdata;
        read_resp = rresp;
      end
    join
    #1;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    int          edge_count;
    int          first_ready;
    int          first_fire;
    int          count_before;
    logic        previous_ready;
    logic        previous_ctrl;

    // Check the first access after reset
    $display("axil_regs: first access after reset");
    arvalid = 1'b1;
    araddr = 16'h0000;
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    edge_count = -1;
    first_ready = -1;
    first_fire = -1;
    previous_ready = 1'b0;
    previous_ctrl = 1'b0;
    while (first_fire < 0) begin
      @(posedge core_clk);
      edge_count++;
      #0.5;
      if (ctrl_clk && !previous_ctrl && previous_ready) begin
        first_fire = edge_count;
      end
      if (arready && first_ready < 0) begin
        first_ready = edge_count;
      end
      @(negedge core_clk);
      previous_ready = arready;
      previous_ctrl = ctrl_clk;
    end
    $display("  arready first high after E%0d, first handshake at E%0d", first_ready, first_fire);
    expect_value("first arready edge", 128'(first_ready), 128'd7);
    expect_value("first handshake edge", 128'(first_fire), 128'd9);
    @(posedge ctrl_clk);
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    while (!rvalid) @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    expect_value("ID", 128'(rdata), 128'(32'h4546_0100 + LANES));
    #1;
    rready = 1'b0;

    $display("axil_regs: reset values");
    read_expect(16'h0000, 32'h4546_0100 + LANES, OKAY);
    read_expect(16'h0004, 32'd0, OKAY);
    read_expect(16'h0008, 32'd3, OKAY);
    read_expect(16'h000C, 32'd0, OKAY);
    read_expect(16'h0010, 32'h10, OKAY);
    read_expect(16'h0014, 32'd0, OKAY);
    read_expect(16'h0018, 32'h1111_0001, OKAY);
    read_expect(16'h001C, 32'h2222_0002, OKAY);
    read_expect(16'h0020, 32'h3333_0003, OKAY);
    read_expect(16'h0024, 32'h4444_0004, OKAY);
    for (int w = 0; w < 8; w++) begin
      read_expect(16'h0040 + 16'(4 * w), 32'd0, OKAY);
    end

    $display("axil_regs: configuration writes");
    write_expect(16'h0004, 32'h0000_0001, OKAY);
    read_expect(16'h0004, 32'd1, OKAY);
    expect_value("cfg_enable", 128'(cfg_enable), 128'd1);
    write_expect(16'h0008, 32'd2, SLVERR);
    write_expect(16'h0008, 32'd0, SLVERR);
    read_expect(16'h0008, 32'd3, OKAY);
    write_expect(16'h0008, 32'd1000, OKAY);
    read_expect(16'h0008, 32'd1000, OKAY);
    expect_value("cfg_int_len", 128'(cfg_int_len), 128'd1000);
    write_expect(16'h0008, 32'd65535, OKAY);
    read_expect(16'h0008, 32'd65535, OKAY);

    $display("axil_regs: address and data arriving apart");
    axi_write(16'h0004, 32'd0, 4'hF, 3, resp);
    expect_value("bresp with late data", 128'(resp), 128'(OKAY));
    read_expect(16'h0004, 32'd0, OKAY);

    $display("axil_regs: SLVERR cases");
    axi_write(16'h0004, 32'd1, 4'h7, 0, resp);
    expect_value("bresp with partial strobe", 128'(resp), 128'(SLVERR));
    read_expect(16'h0004, 32'd0, OKAY);
    axi_write(16'h0044, 32'hFFFF_FFFF, 4'h0, 0, resp);
    expect_value("bresp of mask with no strobe", 128'(resp), 128'(SLVERR));
    read_expect(16'h0044, 32'd0, OKAY);
    read_expect(16'h0028, 32'd0, SLVERR);
    read_expect(16'h1000, 32'd0, SLVERR);
    read_expect(16'h2000, 32'd0, SLVERR);
    read_expect(16'h3FFC, 32'd0, SLVERR);
    read_expect(16'h4000, 32'd0, SLVERR);
    read_expect(16'hFFFC, 32'd0, SLVERR);
    write_expect(16'h0000, 32'd5, SLVERR);
    write_expect(16'h0010, 32'd5, SLVERR);
    write_expect(16'h0018, 32'd5, SLVERR);
    write_expect(16'h0030, 32'd5, SLVERR);
    write_expect(16'h4000, 32'd5, SLVERR);
    read_expect(16'h0000, 32'h4546_0100 + LANES, OKAY);
    read_expect(16'h0018, 32'h1111_0001, OKAY);

    $display("axil_regs: mask words and commit");
    for (int w = 0; w < 8; w++) begin
      write_expect(16'h0040 + 16'(4 * w), 32'hA500_0000 + 32'(w), OKAY);
    end
    for (int w = 0; w < 8; w++) begin
      read_expect(16'h0040 + 16'(4 * w), 32'hA500_0000 + 32'(w), OKAY);
    end
    ack_delay = 40;
    write_expect(16'h000C, 32'h2, OKAY);
    read_expect(16'h0010, 32'h12, OKAY);
    write_expect(16'h0048, 32'h1234_5678, SLVERR);
    read_expect(16'h0048, 32'hA500_0002, OKAY);
    wait (mask_ack);
    wait_core(8);
    read_expect(16'h0010, 32'h10, OKAY);
    expect_value("working mask word 7", 128'(working_mask[255:224]), 128'h A500_0007);
    expect_value("working mask word 0", 128'(working_mask[31:0]), 128'h A500_0000);
    write_expect(16'h0048, 32'h1234_5678, OKAY);
    read_expect(16'h0048, 32'h1234_5678, OKAY);

    $display("axil_regs: coefficient words");
    write_expect(16'h2000 + 16'(16 * 300) + 0, 32'h0000_1111, OKAY);
    write_expect(16'h2000 + 16'(16 * 300) + 4, 32'h0000_2222, OKAY);
    write_expect(16'h2000 + 16'(16 * 300) + 8, 32'h0000_3333, OKAY);
    expect_value("no write before lane 3", 128'(coef_writes), 128'd0);
    write_expect(16'h2000 + 16'(16 * 300) + 12, 32'h0000_4444, OKAY);
    wait_core(4);
    expect_value("coefficient writes", 128'(coef_writes), 128'd1);
    expect_value("coefficient core cycles", 128'(coef_cycles), 128'd2);
    expect_value("coefficient address", 128'(coef_seen_addr), 128'd300);
    expect_value("coefficient word", coef_seen_data, 128'h0000_4444_0000_3333_0000_2222_0000_1111);
    write_expect(16'h3FFC, 32'hDEAD_BEEF, OKAY);
    wait_core(4);
    expect_value("coefficient address 511", 128'(coef_seen_addr), 128'd511);
    expect_value("coefficient word 511", coef_seen_data, 128'hDEAD_BEEF_0000_3333_0000_2222_0000_1111);

    $display("axil_regs: swap handshake");
    ack_delay = 60;
    count_before = swap_count;
    write_expect(16'h000C, 32'h1, OKAY);
    read_expect(16'h0010, 32'h11, OKAY);
    write_expect(16'h2000, 32'h5555_5555, SLVERR);
    write_expect(16'h200C, 32'h6666_6666, SLVERR);
    write_expect(16'h000C, 32'h1, OKAY);
    expect_value("coefficient writes during swap", 128'(coef_writes), 128'd2);
    wait (swap_ack);
    wait_core(8);
    read_expect(16'h0010, 32'h18, OKAY);
    expect_value("swaps taken", 128'(swap_count - count_before), 128'd1);
    write_expect(16'h200C, 32'h7777_7777, OKAY);
    wait_core(4);
    expect_value("assembly kept through SLVERR", coef_seen_data, 128'h7777_7777_0000_3333_0000_2222_0000_1111);
    expect_value("coefficient address 0", 128'(coef_seen_addr), 128'd0);

    $display("axil_regs: swap raised only while ack is low");
    ack_delay = 0;
    write_expect(16'h000C, 32'h1, OKAY);
    write_expect(16'h000C, 32'h1, OKAY);
    wait_core(20);
    expect_value("two swaps", 128'(swap_count - count_before), 128'd3);
    read_expect(16'h0010, 32'h18, OKAY);

    $display("axil_regs: error bits");
    err_set = 6'b100101;
    wait_core(2);
    err_set = 6'b000000;
    read_expect(16'h0014, 32'h25, OKAY);
    write_expect(16'h0014, 32'h04, OKAY);
    read_expect(16'h0014, 32'h21, OKAY);
    err_set = 6'b000001;
    write_expect(16'h0014, 32'h21, OKAY);
    read_expect(16'h0014, 32'h01, OKAY);
    err_set = 6'b000000;
    write_expect(16'h0014, 32'h01, OKAY);
    read_expect(16'h0014, 32'h00, OKAY);

    $display("axil_regs: read and write in one cycle");
    write_read_together(16'h0004, 32'h1, 16'h0004, data, resp, read_resp);
    expect_value("CTRL read after write", 128'(data), 128'd1);
    expect_value("CTRL bresp", 128'(resp), 128'(OKAY));
    write_read_together(16'h0008, 32'd77, 16'h0008, data, resp, read_resp);
    expect_value("INT_LEN read after write", 128'(data), 128'd77);
    write_read_together(16'h0008, 32'd2, 16'h0008, data, resp, read_resp);
    expect_value("INT_LEN read after refused write", 128'(data), 128'd77);
    expect_value("INT_LEN refused bresp", 128'(resp), 128'(SLVERR));
    err_set = 6'b010000;
    wait_core(2);
    err_set = 6'b000000;
    write_read_together(16'h0014, 32'h10, 16'h0014, data, resp, read_resp);
    expect_value("ERROR read after clear", 128'(data), 128'd0);
    write_read_together(16'h004C, 32'hCAFE_0003, 16'h004C, data, resp, read_resp);
    expect_value("MASK3 read after write", 128'(data), 128'hCAFE_0003);
    write_read_together(16'h000C, 32'h1, 16'h0010, data, resp, read_resp);
    expect_value("STATUS after swap command", 128'(data[0]), 128'd1);

    $display("axil_regs: core reset command");
    close_delay = 80;
    wait_core(40);
    count_before = reset_cmd_cycles;
    write_read_together(16'h000C, 32'h4, 16'h0010, data, resp, read_resp);
    expect_value("STATUS busy after core reset command", 128'(data[2]), 128'd1);
    write_expect(16'h000C, 32'h4, OKAY);
    write_expect(16'h2008, 32'h8888_8888, SLVERR);
    expect_value("core reset command cycles", 128'(reset_cmd_cycles - count_before), 128'd2);
    wait (!core_reset_busy);
    wait_core(4);
    read_expect(16'h0010, 32'h10 | 32'(active_set) << 3, OKAY);
    read_expect(16'h0004, 32'd1, OKAY);
    read_expect(16'h0008, 32'd77, OKAY);
    read_expect(16'h004C, 32'hCAFE_0003, OKAY);
    expect_value("core reset commands after busy", 128'(reset_cmd_cycles - count_before), 128'd2);

    $display("axil_regs: rst_n in mid-transfer");
    awaddr = 16'h0004;
    wdata = 32'd0;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    @(posedge ctrl_clk);
    #1;
    rst_n = 1'b0;
    #0.1;
    expect_value("awready falls with rst_n", 128'(awready | wready | arready | bvalid | rvalid), 128'd0);
    awvalid = 1'b0;
    wvalid = 1'b0;
    wait_core(3);
    #1;
    rst_n = 1'b1;
    wait (!ctrl_rst);
    wait_core(4);
    read_expect(16'h0004, 32'd0, OKAY);
    read_expect(16'h0008, 32'd3, OKAY);
    read_expect(16'h004C, 32'd0, OKAY);

    if (errors == 0) begin
      $display("PASS axil_regs");
      $finish;
    end else begin
      $display("FAIL axil_regs: %0d errors", errors);
      $fatal(1, "axil_regs failed");
    end
  end

endmodule
