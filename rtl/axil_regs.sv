// AXI4-Lite registers
module axil_regs #(
  parameter int LANES = 2
) (
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,
  input  logic         ctrl_port_en,
  input  logic         scan_en,

  // Byte offsets within a register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         cfg_enable,
  output logic [15:0]  cfg_int_len,
  output logic [255:0] cfg_mask,
  output logic         mask_req,
  input  logic         mask_ack,
  output logic         swap_req,
  input  logic         swap_ack,
  output logic         coef_wr,
  output logic [8:0]   coef_addr,
  output logic [127:0] coef_data,
  output logic         core_reset_cmd,
  input  logic         core_reset_busy,
  output logic [5:0]   err_clear,
  input  logic [5:0]   err_flags,
  input  logic         active_set,
  input  logic         synced,
  input  logic         dump_busy,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  image_count,
  input  logic [31:0]  drop_count,
  input  logic [31:0]  bad_frame_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4546_0100 + 32'(LANES);

  // Word addresses
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_INT_LEN = 14'h0002;
  localparam logic [13:0] ADDR_CMD = 14'h0003;
  localparam logic [13:0] ADDR_STATUS = 14'h0004;
  localparam logic [13:0] ADDR_ERROR = 14'h0005;
  localparam logic [13:0] ADDR_FRAME_COUNT = 14'h0006;
  localparam logic [13:0] ADDR_IMAGE_COUNT = 14'h0007;
  localparam logic [13:0] ADDR_DROP_COUNT = 14'h0008;
  localparam logic [13:0] ADDR_BAD_FRAME_COUNT = 14'h0009;

  // Channel state
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [13:0] read_word;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_go;
  logic        read_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        write_busy_next;
  logic        read_busy_next;

  // Write decode
  logic        write_is_mask;
  logic        write_is_coef;
  logic [2:0]  write_mask_word;
  logic [1:0]  write_coef_lane;
  logic        write_error;
  logic        write_ok;

  // Read decode
  logic [31:0] read_value;
  logic        read_error;

  // Registers and handshakes
  logic        swap_pending;
  logic        mask_pending;
  logic        reset_busy_seen;
  logic [7:0]  mask_load;
  logic [3:0]  coef_load;
  logic [7:0]  mask_clk;
  logic [3:0]  coef_clk;
  logic [31:0] mask_word [8];
  logic [31:0] status_value;

  assign aw_fire = s_axil_awvalid & s_axil_awready;
  assign w_fire = s_axil_wvalid & s_axil_wready;
  assign ar_fire = s_axil_arvalid & s_axil_arready;

  // Serialize the channels
  // A read accepted together with a write waits until the write has been performed, so it returns the
  // value after the write.
  assign write_go = aw_held & w_held;
  assign read_go = ar_held & ~aw_held & ~w_held & ~rvalid_q;

  always_comb begin
    aw_held_next = (aw_held | aw_fire) & ~write_go;
    w_held_next = (w_held | w_fire) & ~write_go;
    ar_held_next = (ar_held | ar_fire) & ~read_go;
    bvalid_next = write_go | (bvalid_q & ~s_axil_bready);
    rvalid_next = read_go | (rvalid_q & ~s_axil_rready);
    write_busy_next = aw_held_next | w_held_next | bvalid_next;
    read_busy_next = ar_held_next | rvalid_next;
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      aw_held   <= 1'b0;
      w_held    <= 1'b0;
      ar_held   <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      ar_held   <= ar_held_next;
      bvalid_q  <= bvalid_next;
      rvalid_q  <= rvalid_next;
      awready_q <= ~aw_held_next & ~bvalid_next & (w_held_next | ~read_busy_next);
      wready_q  <= ~w_held_next & ~bvalid_next & (aw_held_next | ~read_busy_next);
      arready_q <= ~read_busy_next & ~write_busy_next;
    end
  end

  assign s_axil_awready = awready_q & ctrl_port_en;
  assign s_axil_wready = wready_q & ctrl_port_en;
  assign s_axil_arready = arready_q & ctrl_port_en;
  assign s_axil_bvalid = bvalid_q & ctrl_port_en;
  assign s_axil_rvalid = rvalid_q & ctrl_port_en;

  // Capture addresses and data
  always_ff @(posedge ctrl_clk) begin
    if (aw_fire) begin
      write_word <= s_axil_awaddr[15:2];
    end
    if (w_fire) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
    if (ar_fire) begin
      read_word <= s_axil_araddr[15:2];
    end
  end

  assign reset_busy_seen = core_reset_busy | core_reset_cmd;

  // Decode the write
  assign write_is_mask = write_word[13:3] == 11'h002;
  assign write_mask_word = write_word[2:0];
  assign write_is_coef = write_word[13:11] == 3'b001;
  assign write_coef_lane = write_word[1:0];

  always_comb begin
    write_error = 1'b0;
    if (write_strobe != 4'hF) begin
      write_error = 1'b1;
    end else if (write_is_mask) begin
      write_error = mask_pending;
    end else if (write_is_coef) begin
      write_error = swap_pending | reset_busy_seen;
    end else if (write_word == ADDR_INT_LEN) begin
      write_error = write_data[15:0] < 16'd3;
    end else if (write_word != ADDR_CTRL && write_word != ADDR_CMD && write_word != ADDR_ERROR) begin
      write_error = 1'b1;
    end
  end

  assign write_ok = write_go & ~write_error;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      s_axil_bresp <= OKAY;
    end else if (write_go) begin
      s_axil_bresp <= write_error ? SLVERR : OKAY;
    end
  end

  // Configuration
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      cfg_enable  <= 1'b0;
      cfg_int_len <= 16'd3;
    end else if (write_ok) begin
      if (write_word == ADDR_CTRL) begin
        cfg_enable <= write_data[0];
      end
      if (write_word == ADDR_INT_LEN) begin
        cfg_int_len <= write_data[15:0];
      end
    end
  end

  // Commands and error clears are one ctrl cycle levels
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      core_reset_cmd <= 1'b0;
      err_clear      <= 6'd0;
      coef_wr        <= 1'b0;
    end else begin
      core_reset_cmd <= write_ok & (write_word == ADDR_CMD) & write_data[2] & ~reset_busy_seen;
      err_clear      <= (write_ok && write_word == ADDR_ERROR) ? write_data[5:0] : 6'd0;
      coef_wr        <= write_ok & write_is_coef & (write_coef_lane == 2'd3);
    end
  end

  // Four-phase swap and mask commit
  // A command is latched in the pending bit and raised as req only while ack is low.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      swap_pending <= 1'b0;
      swap_req     <= 1'b0;
    end else begin
      if (swap_req && swap_ack) begin
        swap_req     <= 1'b0;
        swap_pending <= 1'b0;
      end else if (swap_pending && !swap_req && !swap_ack) begin
        swap_req <= 1'b1;
      end
      if (write_ok && write_word == ADDR_CMD && write_data[0] && !swap_pending) begin
        swap_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      mask_pending <= 1'b0;
      mask_req     <= 1'b0;
    end else begin
      if (mask_req && mask_ack) begin
        mask_req     <= 1'b0;
        mask_pending <= 1'b0;
      end else if (mask_pending && !mask_req && !mask_ack) begin
        mask_req <= 1'b1;
      end
      if (write_ok && write_word == ADDR_CMD && write_data[1] && !mask_pending) begin
        mask_pending <= 1'b1;
      end
    end
  end

  // Mask words on gated clocks
  // The gate is also opened during reset, because the mask words reset to zero.
  for (genvar w = 0; w < 8; w++) begin : g_mask
    assign mask_load[w] = (write_ok & write_is_mask & (write_mask_word == 3'(w))) | ctrl_rst;

    clock_gate u_gate (
      .clk         (ctrl_clk),
      .enable      (mask_load[w]),
      .test_enable (scan_en),
      .gclk        (mask_clk[w])
    );

    logic [31:0] word;

    always_ff @(posedge mask_clk[w]) begin
      if (ctrl_rst) begin
        word <= 32'd0;
      end else begin
        word <= write_data;
      end
    end

    assign mask_word[w] = word;
    assign cfg_mask[32*w+31:32*w] = word;
  end

  // Coefficient assembly on gated clocks
  // Lanes 0 to 2 wait here, and the lane 3 bank holds the last lane and the pair index while coef_wr is high.
  for (genvar k = 0; k < 4; k++) begin : g_coef
    assign coef_load[k] = write_ok & write_is_coef & (write_coef_lane == 2'(k));

    clock_gate u_gate (
      .clk         (ctrl_clk),
      .enable      (coef_load[k]),
      .test_enable (scan_en),
      .gclk        (coef_clk[k])
    );

    logic [31:0] lane;

    always_ff @(posedge coef_clk[k]) begin
      lane <= write_data;
    end

    assign coef_data[32*k+31:32*k] = lane;
  end

  always_ff @(posedge coef_clk[3]) begin
    coef_addr <= write_word[10:2];
  end

  // Read the register map
  assign status_value = {26'd0, dump_busy, synced, active_set, reset_busy_seen, mask_pending, swap_pending};

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (read_word[13:3] == 11'h002) begin
      read_value = mask_word[read_word[2:0]];
    end else begin
      case (read_word)
        ADDR_ID: begin
          read_value = ID_VALUE;
        end
        ADDR_CTRL: begin
          read_value = {31'd0, cfg_enable};
        end
        ADDR_INT_LEN: begin
          read_value = {16'd0, cfg_int_len};
        end
        ADDR_CMD: begin
          read_value = 32'd0;
        end
        ADDR_STATUS: begin
          read_value = status_value;
        end
        ADDR_ERROR: begin
          read_value = {26'd0, err_flags};
        end
        ADDR_FRAME_COUNT: begin
          read_value = frame_count;
        end
        ADDR_IMAGE_COUNT: begin
          read_value = image_count;
        end
        ADDR_DROP_COUNT: begin
          read_value = drop_count;
        end
        ADDR_BAD_FRAME_COUNT: begin
          read_value = bad_frame_count;
        end
        default: begin
          read_error = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      s_axil_rresp <= OKAY;
    end else if (read_go) begin
      s_axil_rresp <= read_error ? SLVERR : OKAY;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (read_go) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
