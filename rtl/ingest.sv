// Sample ingest and row pair staging
module ingest #(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         blk_rst,
  input  logic                         port_en,
  input  logic                         stop,
  input  logic                         scan_en,

  input  logic [63:0]                  s_axis_tdata,
  input  logic                         s_axis_tvalid,
  input  logic                         s_axis_tlast,
  output logic                         s_axis_tready,

  input  logic [255:0]                 cfg_mask,
  input  logic                         mask_req,
  output logic                         mask_ack,

  output logic                         frame_start,
  output logic                         short_frame,
  output logic                         long_frame,
  input  logic [4:0]                   frame_tag,
  input  logic                         frame_tag_valid,

  input  logic                         slot_next,
  input  logic                         start_ok,
  output logic                         row_valid,
  output logic                         row_sof,
  output logic                         row_eof,
  output logic                         row_void,
  output logic [4:0]                   row_tag,
  output logic [3:0]                   row_pair,
  output logic                         row_odd,
  output logic signed [LANES-1:0][3:0] x_re,
  output logic signed [LANES-1:0][3:0] x_im,
  output logic signed [LANES-1:0][3:0] y_re,
  output logic signed [LANES-1:0][3:0] y_im
);

  typedef enum logic [1:0] {
    NORMAL,
    PAD,
    DISCARD
  } accept_mode_t;

  // Port side
  accept_mode_t mode;
  accept_mode_t mode_next;
  logic [5:0]   accept_pos;
  logic [5:0]   accept_pos_next;
  logic         tready_q;
  logic         fire;
  logic         port_valid;
  logic [5:0]   port_pos;
  logic [63:0]  port_data;
  logic         frame_void;
  logic [4:0]   pending_tag;

  // Flag mask
  logic         mask_load;
  logic         mask_clk;
  logic [255:0] working_mask;
  logic [3:0]   beat_mask;
  logic [63:0]  masked_data;

  // Staging write
  logic [5:0]   pad_pos;
  logic         write_go;
  logic [5:0]   write_pos;
  logic [63:0]  write_data;
  logic         pad_write;
  logic [1:0]   full;
  logic [1:0]   full_next;
  logic [1:0]   fill_done;
  logic [1:0]   release_buffer;
  logic [15:0]  bank_clk;
  logic [63:0]  bank [16];
  logic [4:0]   first_tag;
  logic         last_void;

  // Row side
  logic         active;
  logic [4:0]   column;
  logic [3:0]   next_k;
  logic         next_odd;
  logic         next_data;
  logic         next_first;
  logic         next_last;
  logic         next_ready;
  logic         block_start;
  logic         active_next;
  logic [4:0]   column_next;
  logic [1:0]   block_k;
  logic         block_odd;
  logic         block_last;
  logic         frees_next;
  logic         block_frees;

  assign fire = s_axis_tvalid & s_axis_tready;

  // Follow the beat position and the frame boundaries
  always_comb begin
    mode_next = mode;
    accept_pos_next = accept_pos;
    if (fire) begin
      if (mode == DISCARD) begin
        if (s_axis_tlast) begin
          mode_next = NORMAL;
        end
      end else if (s_axis_tlast && accept_pos != 6'd63) begin
        mode_next = PAD;
        accept_pos_next = 6'd0;
      end else if (!s_axis_tlast && accept_pos == 6'd63) begin
        mode_next = DISCARD;
        accept_pos_next = 6'd0;
      end else begin
        accept_pos_next = accept_pos + 6'd1;
      end
    end
    if (pad_write && pad_pos == 6'd63) begin
      mode_next = NORMAL;
    end
  end

  // Raise tready only when the next beat is sure to find room a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      mode       <= NORMAL;
      accept_pos <= 6'd0;
      tready_q   <= 1'b0;
    end else begin
      mode       <= mode_next;
      accept_pos <= accept_pos_next;
      if (stop || mode_next == PAD) begin
        tready_q <= 1'b0;
      end else if (mode_next == DISCARD || accept_pos_next[2:0] != 3'd0) begin
        tready_q <= 1'b1;
      end else begin
        tready_q <= ~full_next[accept_pos_next[3]];
      end
    end
  end

  assign s_axis_tready = tready_q & port_en;

  // Report frame events
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      short_frame <= 1'b0;
      long_frame  <= 1'b0;
    end else begin
      frame_start <= fire & (mode == NORMAL) & (accept_pos == 6'd0);
      short_frame <= fire & (mode == NORMAL) & s_axis_tlast & (accept_pos != 6'd63);
      long_frame  <= fire & (mode == NORMAL) & ~s_axis_tlast & (accept_pos == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_void <= 1'b0;
    end else if (fire && mode == NORMAL) begin
      if (accept_pos == 6'd0) begin
        frame_void <= s_axis_tlast;
      end else if (s_axis_tlast != (accept_pos == 6'd63)) begin
        frame_void <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_tag_valid) begin
      pending_tag <= frame_tag;
    end
  end

  // Register the beat at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fire & (mode == NORMAL);
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      port_pos  <= accept_pos;
      port_data <= s_axis_tdata;
    end
  end

  // Load the working mask at a frame start
  // The working mask survives a core reset, so only the block reset clears it.
  assign mask_load = (fire && mode == NORMAL && accept_pos == 6'd0 && mask_req && !mask_ack) || blk_rst;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_load),
    .test_enable (scan_en),
    .gclk        (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (blk_rst) begin
      working_mask <= 256'd0;
    end else begin
      working_mask <= cfg_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_ack <= 1'b0;
    end else if (!mask_req) begin
      mask_ack <= 1'b0;
    end else if (fire && mode == NORMAL && accept_pos == 6'd0) begin
      mask_ack <= 1'b1;
    end
  end

  // Zero the flagged antennas of the beat
  assign beat_mask = working_mask[4*port_pos+:4];

  for (genvar j = 0; j < 4; j++) begin : g_flag
    assign masked_data[16*j+15:16*j] = beat_mask[j] ? 16'd0 : port_data[16*j+15:16*j];
  end

  // Write the beat or a padding beat into its pair buffer
  // A beat in the port register always finds room, so padding only fills the cycles it leaves free.
  assign pad_write = !port_valid && mode == PAD && !full[pad_pos[3]];
  assign write_go = port_valid | pad_write;
  assign write_pos = port_valid ? port_pos : pad_pos;
  assign write_data = port_valid ? masked_data : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pad_pos <= 6'd0;
    end else if (fire && mode == NORMAL) begin
      pad_pos <= accept_pos + 6'd1;
    end else if (pad_write) begin
      pad_pos <= pad_pos + 6'd1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_fill
    assign fill_done[b] = write_go & (write_pos[3] == b[0]) & (write_pos[2:0] == 3'd7);
    assign full_next[b] = (full[b] & ~release_buffer[b]) | fill_done[b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= 2'b00;
    end else begin
      full <= full_next;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_bank
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_go && write_pos[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gclk        (bank_clk[i])
    );

    always_ff @(posedge bank_clk[i]) begin
      word <= write_data;
    end

    assign bank[i] = word;
  end

  // Keep the frame sideband beside the buffers
  always_ff @(posedge clk) begin
    if (write_go && write_pos == 6'd7) begin
      first_tag <= pending_tag;
    end
    if (write_go && write_pos == 6'd63) begin
      last_void <= frame_void;
    end
  end

  // Choose the next block
  // Blocks run in the pair order 0, 8, 1, 9, ..., 7, 15. Position k holds data pair k / 2 when k is even and
  // zero pair 8 + k / 2 when k is odd, and data pair p sits in buffer p mod 2.
  assign next_data = ~next_k[0];
  assign next_first = (next_k == 4'd0) & ~next_odd;
  assign next_last = (next_k == 4'd15) & (LANES == 2 || next_odd);
  assign next_ready = next_data ? (full[next_k[1]] & (start_ok | ~next_first)) : 1'b1;
  assign block_start = slot_next & next_ready & (~active | (column == 5'd31));
  assign frees_next = next_data & (LANES == 2 || next_odd);

  always_comb begin
    active_next = active;
    column_next = column;
    if (block_start) begin
      active_next = 1'b1;
      column_next = 5'd0;
    end else if (active && column != 5'd31) begin
      column_next = column + 5'd1;
    end else begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active   <= 1'b0;
      column   <= 5'd0;
      next_k   <= 4'd0;
      next_odd <= 1'b0;
    end else begin
      active <= active_next;
      column <= column_next;
      if (block_start) begin
        if (LANES == 2 || next_odd) begin
          next_k   <= next_k + 4'd1;
          next_odd <= 1'b0;
        end else begin
          next_odd <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_k     <= 2'd0;
      block_odd   <= 1'b0;
      block_last  <= 1'b0;
      block_frees <= 1'b0;
    end else if (block_start) begin
      block_k     <= next_k[1:0];
      block_odd   <= next_odd;
      block_last  <= next_last;
      block_frees <= frees_next;
    end
  end

  // Release a buffer once column 15 of its last data row has been read
  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_buffer[b] = active & block_frees & (block_k[1] == b[0]) & (column == 5'd14);
  end

  // Load the row outputs
  logic out_zero_pair;
  logic out_buffer;
  logic out_odd;
  logic out_data;

  assign out_zero_pair = block_start ? next_k[0] : block_k[0];
  assign out_buffer = block_start ? next_k[1] : block_k[1];
  assign out_odd = block_start ? next_odd : block_odd;
  assign out_data = active_next & ~out_zero_pair & (column_next < 5'd16);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_sof   <= 1'b0;
      row_eof   <= 1'b0;
    end else begin
      row_valid <= active_next;
      row_sof   <= block_start & next_first;
      row_eof   <= active & (column == 5'd30) & block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      row_pair <= next_k[0] ? {1'b1, next_k[3:1]} : {1'b0, next_k[3:1]};
      row_odd  <= LANES == 1 && next_odd;
    end
    if (block_start && next_first) begin
      row_tag <= first_tag;
    end
    row_void <= last_void;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]  slot;
    logic [3:0]  bank_index;
    logic [63:0] beat;
    logic [15:0] sample;

    // Lane 1 takes the odd row of the pair, and at one lane the odd row follows in its own block.
    assign slot = {(lane == 1) | out_odd, column_next[3:2]};
    assign bank_index = {out_buffer, slot};
    assign beat = bank[bank_index];
    assign sample = out_data ? beat[16*column_next[1:0]+:16] : 16'd0;

    always_ff @(posedge clk) begin
      x_re[lane] <= sample[3:0];
      x_im[lane] <= sample[7:4];
      y_re[lane] <= sample[11:8];
      y_im[lane] <= sample[15:12];
    end
  end

endmodule
