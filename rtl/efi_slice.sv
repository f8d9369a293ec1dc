// E-field imaging slice
module efi_slice #(
  parameter int LANES = 1
) (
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

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Clocks and resets
  logic ctrl_clk;
  logic ctrl_rst;
  logic ctrl_port_en;
  logic core_rst;
  logic core_blk_rst;
  logic core_port_en;
  logic core_reset_cmd;
  logic core_reset_busy;
  logic close_req;
  logic close_done;

  clock_reset u_clock_reset (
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

  // Registers
  logic         cfg_enable;
  logic [15:0]  cfg_int_len;
  logic [255:0] cfg_mask;
  logic         mask_req;
  logic         mask_ack;
  logic         swap_req;
  logic         swap_ack;
  logic         coef_wr;
  logic [8:0]   coef_addr;
  logic [127:0] coef_data;
  logic [5:0]   err_clear;
  logic [5:0]   err_flags;
  logic         active_set;
  logic         synced;
  logic         dump_busy;
  logic [31:0]  frame_count;
  logic [31:0]  image_count;
  logic [31:0]  drop_count;
  logic [31:0]  bad_frame_count;

  axil_regs #(.LANES(LANES)) u_axil_regs (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .ctrl_port_en    (ctrl_port_en),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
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
    .synced          (synced),
    .dump_busy       (dump_busy),
    .frame_count     (frame_count),
    .image_count     (image_count),
    .drop_count      (drop_count),
    .bad_frame_count (bad_frame_count)
  );

  // Framing
  logic       frame_start;
  logic       short_frame;
  logic       long_frame;
  logic [4:0] frame_tag;
  logic       frame_tag_valid;
  logic       swap_idle;
  logic       frame_done;
  logic       frame_done_accum;
  logic       saturated;
  logic       overrun;
  logic       clipped;
  logic       image_sent;

  frame_control u_frame_control (
    .clk              (core_clk),
    .rst              (core_rst),
    .blk_rst          (core_blk_rst),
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
    .drop_count       (drop_count),
    .bad_frame_count  (bad_frame_count)
  );

  // Ingest
  logic                         row_slot_next;
  logic                         ct_start_ok;
  logic                         row_valid;
  logic                         row_sof;
  logic                         row_eof;
  logic                         row_void;
  logic [4:0]                   row_tag;
  logic [3:0]                   row_pair;
  logic                         row_odd;
  logic signed [LANES-1:0][3:0] row_x_re;
  logic signed [LANES-1:0][3:0] row_x_im;
  logic signed [LANES-1:0][3:0] row_y_re;
  logic signed [LANES-1:0][3:0] row_y_im;

  ingest #(.LANES(LANES)) u_ingest (
    .clk             (core_clk),
    .rst             (core_rst),
    .blk_rst         (core_blk_rst),
    .port_en         (core_port_en),
    .stop            (core_reset_busy),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .cfg_mask        (cfg_mask),
    .mask_req        (mask_req),
    .mask_ack        (mask_ack),
    .frame_start     (frame_start),
    .short_frame     (short_frame),
    .long_frame      (long_frame),
    .frame_tag       (frame_tag),
    .frame_tag_valid (frame_tag_valid),
    .slot_next       (row_slot_next),
    .start_ok        (ct_start_ok),
    .row_valid       (row_valid),
    .row_sof         (row_sof),
    .row_eof         (row_eof),
    .row_void        (row_void),
    .row_tag         (row_tag),
    .row_pair        (row_pair),
    .row_odd         (row_odd),
    .x_re            (row_x_re),
    .x_im            (row_x_im),
    .y_re            (row_y_re),
    .y_im            (row_y_im)
  );

  // Row transforms
  logic                          rx_valid;
  logic                          rx_sof;
  logic                          rx_eof;
  logic                          rx_void;
  logic [4:0]                    rx_tag;
  logic [3:0]                    rx_pair;
  logic                          rx_odd;
  logic [4:0]                    rx_bin;
  logic signed [LANES-1:0][11:0] rx_re;
  logic signed [LANES-1:0][11:0] rx_im;
  logic                          ry_slot_next;
  logic                          ry_valid;
  logic                          ry_sof;
  logic                          ry_eof;
  logic                          ry_void;
  logic [4:0]                    ry_tag;
  logic [3:0]                    ry_pair;
  logic                          ry_odd;
  logic [4:0]                    ry_bin;
  logic signed [LANES-1:0][11:0] ry_re;
  logic signed [LANES-1:0][11:0] ry_im;

  row_fft #(.LANES(LANES)) u_row_fft_x (
    .clk       (core_clk),
    .rst       (core_rst),
    .slot_next (row_slot_next),
    .in_valid  (row_valid),
    .in_sof    (row_sof),
    .in_eof    (row_eof),
    .in_void   (row_void),
    .in_tag    (row_tag),
    .in_pair   (row_pair),
    .in_odd    (row_odd),
    .in_re     (row_x_re),
    .in_im     (row_x_im),
    .out_valid (rx_valid),
    .out_sof   (rx_sof),
    .out_eof   (rx_eof),
    .out_void  (rx_void),
    .out_tag   (rx_tag),
    .out_pair  (rx_pair),
    .out_odd   (rx_odd),
    .out_bin   (rx_bin),
    .out_re    (rx_re),
    .out_im    (rx_im)
  );

  row_fft #(.LANES(LANES)) u_row_fft_y (
    .clk       (core_clk),
    .rst       (core_rst),
    .slot_next (ry_slot_next),
    .in_valid  (row_valid),
    .in_sof    (row_sof),
    .in_eof    (row_eof),
    .in_void   (row_void),
    .in_tag    (row_tag),
    .in_pair   (row_pair),
    .in_odd    (row_odd),
    .in_re     (row_y_re),
    .in_im     (row_y_im),
    .out_valid (ry_valid),
    .out_sof   (ry_sof),
    .out_eof   (ry_eof),
    .out_void  (ry_void),
    .out_tag   (ry_tag),
    .out_pair  (ry_pair),
    .out_odd   (ry_odd),
    .out_bin   (ry_bin),
    .out_re    (ry_re),
    .out_im    (ry_im)
  );

  // Corner turns
  logic                          col_slot_next;
  logic                          cy_col_slot_next;
  logic                          ct_y_start_ok;
  logic                          cx_valid;
  logic                          cx_sof;
  logic                          cx_eof;
  logic [4:0]                    cx_tag;
  logic [3:0]                    cx_pair;
  logic                          cx_odd;
  logic signed [LANES-1:0][11:0] cx_re;
  logic signed [LANES-1:0][11:0] cx_im;
  logic                          cy_valid;
  logic                          cy_sof;
  logic                          cy_eof;
  logic [4:0]                    cy_tag;
  logic [3:0]                    cy_pair;
  logic                          cy_odd;
  logic signed [LANES-1:0][11:0] cy_re;
  logic signed [LANES-1:0][11:0] cy_im;

  corner_turn #(.LANES(LANES)) u_corner_turn_x (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_valid      (rx_valid),
    .wr_sof        (rx_sof),
    .wr_eof        (rx_eof),
    .wr_void       (rx_void),
    .wr_tag        (rx_tag),
    .wr_pair       (rx_pair),
    .wr_odd        (rx_odd),
    .wr_bin        (rx_bin),
    .wr_re         (rx_re),
    .wr_im         (rx_im),
    .start_ok      (ct_start_ok),
    .col_slot_next (col_slot_next),
    .rd_valid      (cx_valid),
    .rd_sof        (cx_sof),
    .rd_eof        (cx_eof),
    .rd_tag        (cx_tag),
    .rd_pair       (cx_pair),
    .rd_odd        (cx_odd),
    .rd_re         (cx_re),
    .rd_im         (cx_im)
  );

  corner_turn #(.LANES(LANES)) u_corner_turn_y (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .wr_valid      (ry_valid),
    .wr_sof        (ry_sof),
    .wr_eof        (ry_eof),
    .wr_void       (ry_void),
    .wr_tag        (ry_tag),
    .wr_pair       (ry_pair),
    .wr_odd        (ry_odd),
    .wr_bin        (ry_bin),
    .wr_re         (ry_re),
    .wr_im         (ry_im),
    .start_ok      (ct_y_start_ok),
    .col_slot_next (cy_col_slot_next),
    .rd_valid      (cy_valid),
    .rd_sof        (cy_sof),
    .rd_eof        (cy_eof),
    .rd_tag        (cy_tag),
    .rd_pair       (cy_pair),
    .rd_odd        (cy_odd),
    .rd_re         (cy_re),
    .rd_im         (cy_im)
  );

  // Column transforms
  logic                          kx_valid;
  logic                          kx_sof;
  logic                          kx_eof;
  logic [4:0]                    kx_tag;
  logic [8:0]                    kx_index;
  logic                          kx_odd;
  logic signed [LANES-1:0][15:0] kx_re;
  logic signed [LANES-1:0][15:0] kx_im;
  logic                          ky_valid;
  logic                          ky_sof;
  logic                          ky_eof;
  logic [4:0]                    ky_tag;
  logic [8:0]                    ky_index;
  logic                          ky_odd;
  logic signed [LANES-1:0][15:0] ky_re;
  logic signed [LANES-1:0][15:0] ky_im;

  col_fft #(.LANES(LANES)) u_col_fft_x (
    .clk       (core_clk),
    .rst       (core_rst),
    .slot_next (col_slot_next),
    .in_valid  (cx_valid),
    .in_sof    (cx_sof),
    .in_eof    (cx_eof),
    .in_tag    (cx_tag),
    .in_pair   (cx_pair),
    .in_odd    (cx_odd),
    .in_re     (cx_re),
    .in_im     (cx_im),
    .out_valid (kx_valid),
    .out_sof   (kx_sof),
    .out_eof   (kx_eof),
    .out_tag   (kx_tag),
    .out_index (kx_index),
    .out_odd   (kx_odd),
    .out_re    (kx_re),
    .out_im    (kx_im)
  );

  col_fft #(.LANES(LANES)) u_col_fft_y (
    .clk       (core_clk),
    .rst       (core_rst),
    .slot_next (cy_col_slot_next),
    .in_valid  (cy_valid),
    .in_sof    (cy_sof),
    .in_eof    (cy_eof),
    .in_tag    (cy_tag),
    .in_pair   (cy_pair),
    .in_odd    (cy_odd),
    .in_re     (cy_re),
    .in_im     (cy_im),
    .out_valid (ky_valid),
    .out_sof   (ky_sof),
    .out_eof   (ky_eof),
    .out_tag   (ky_tag),
    .out_index (ky_index),
    .out_odd   (ky_odd),
    .out_re    (ky_re),
    .out_im    (ky_im)
  );

  // Leakage correction
  logic                          pc_valid;
  logic                          pc_sof;
  logic                          pc_eof;
  logic [4:0]                    pc_tag;
  logic [8:0]                    pc_index;
  logic                          pc_odd;
  logic signed [LANES-1:0][15:0] pc_x_re;
  logic signed [LANES-1:0][15:0] pc_x_im;
  logic signed [LANES-1:0][15:0] pc_y_re;
  logic signed [LANES-1:0][15:0] pc_y_im;

  correction #(.LANES(LANES)) u_correction (
    .clk        (core_clk),
    .rst        (core_rst),
    .blk_rst    (core_blk_rst),
    .scan_en    (scan_en),
    .in_valid   (kx_valid),
    .in_sof     (kx_sof),
    .in_eof     (kx_eof),
    .in_tag     (kx_tag),
    .in_index   (kx_index),
    .in_odd     (kx_odd),
    .x_re       (kx_re),
    .x_im       (kx_im),
    .y_re       (ky_re),
    .y_im       (ky_im),
    .coef_wr    (coef_wr),
    .coef_addr  (coef_addr),
    .coef_data  (coef_data),
    .swap_req   (swap_req),
    .swap_ack   (swap_ack),
    .swap_idle  (swap_idle),
    .active_set (active_set),
    .clipped    (clipped),
    .out_valid  (pc_valid),
    .out_sof    (pc_sof),
    .out_eof    (pc_eof),
    .out_tag    (pc_tag),
    .out_index  (pc_index),
    .out_odd    (pc_odd),
    .xc_re      (pc_x_re),
    .xc_im      (pc_x_im),
    .yc_re      (pc_y_re),
    .yc_im      (pc_y_im)
  );

  // Stokes accumulation
  logic         dump_start;
  logic         plane_rd_en;
  logic [8:0]   plane_rd_index;
  logic [255:0] plane_rd_data;

  stokes #(.LANES(LANES)) u_stokes (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .in_valid         (pc_valid),
    .in_sof           (pc_sof),
    .in_eof           (pc_eof),
    .in_tag           (pc_tag),
    .in_index         (pc_index),
    .in_odd           (pc_odd),
    .x_re             (pc_x_re),
    .x_im             (pc_x_im),
    .y_re             (pc_y_re),
    .y_im             (pc_y_im),
    .frame_done       (frame_done),
    .frame_done_accum (frame_done_accum),
    .saturated        (saturated),
    .overrun          (overrun),
    .dump_start       (dump_start),
    .dump_busy        (dump_busy),
    .rd_en            (plane_rd_en),
    .rd_index         (plane_rd_index),
    .rd_data          (plane_rd_data)
  );

  // Image output
  image_out u_image_out (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_en       (core_port_en),
    .dump_start    (dump_start),
    .dump_busy     (dump_busy),
    .rd_en         (plane_rd_en),
    .rd_index      (plane_rd_index),
    .rd_data       (plane_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .close_req     (close_req),
    .close_done    (close_done),
    .image_sent    (image_sent)
  );

endmodule
