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

  // Port side
  logic         tready_q;
  logic         fire;
  logic         keep;
  logic [5:0]   port_pos;
  logic         port_discard;
  logic [5:0]   port_pos_taken;
  logic         port_discard_taken;
  logic         port_first;
  logic         port_end;
  logic         hold;
  logic         hold_next;
  logic         mask_taken;
  logic [4:0]   pending_tag;

  // Skid buffer, head and spare entry
  logic         head_valid;
  logic [63:0]  head_data;
  logic [5:0]   head_pos;
  logic         head_short;
  logic         head_bad;
  logic         head_mask;
  logic         spare_valid;
  logic [63:0]  spare_data;
  logic [5:0]   spare_pos;
  logic         spare_short;
  logic         spare_bad;
  logic         spare_mask;
  logic         head_open;
  logic         head_from_spare;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         pop;

  // Flag mask
  logic         mask_load;
  logic         mask_clk;
  logic [255:0] working_mask;
  logic [3:0]   beat_mask;
  logic [63:0]  masked_data;

  // Staging write
  logic         padding;
  logic [5:0]   pad_pos;
  logic         pad_write;
  logic         pad_done;
  logic         frame_void;
  logic         void_now;
  logic         write_go;
  logic [5:0]   write_pos;
  logic [63:0]  write_data;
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

  assign s_axis_tready = tready_q & port_en;
  assign fire = s_axis_tvalid & s_axis_tready;

  // Follow the frame at the port
  // Beats after a late tlast are taken and dropped here and never enter the skid buffer.
  assign port_first = port_pos == 6'd0;
  assign port_end = port_pos == 6'd63;
  assign keep = fire & ~port_discard;

  // Work out the state after a beat ahead of the handshake
  // s_axis_tvalid arrives late from the pin, so it only selects between this and the held state.
  always_comb begin
    port_pos_taken     = port_pos + 6'd1;
    port_discard_taken = port_discard;
    if (port_discard) begin
      port_pos_taken     = port_pos;
      port_discard_taken = ~s_axis_tlast;
    end else if (s_axis_tlast || port_end) begin
      port_pos_taken     = 6'd0;
      port_discard_taken = ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_pos     <= 6'd0;
      port_discard <= 1'b0;
    end else if (fire) begin
      port_pos     <= port_pos_taken;
      port_discard <= port_discard_taken;
    end
  end

  // Report frame events from the port handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start <= 1'b0;
      short_frame <= 1'b0;
      long_frame  <= 1'b0;
    end else begin
      frame_start <= keep & port_first;
      short_frame <= keep & s_axis_tlast & ~port_end;
      long_frame  <= keep & ~s_axis_tlast & port_end;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_tag_valid) begin
      pending_tag <= frame_tag;
    end
  end

  // Mark the frame that takes a mask commit
  // The mask is loaded later, when that frame's first beat leaves the skid buffer. The request is marked here
  // once and not again until mask_req falls.
  always_ff @(posedge clk) begin
    if (rst || !mask_req) begin
      mask_taken <= 1'b0;
    end else if (keep && port_first) begin
      mask_taken <= 1'b1;
    end
  end

  // Fill the skid buffer
  // tready is a flop, high only while the spare entry is free. The head is the beat that the staging write
  // looks at next. A free entry loads the port in every cycle, beat or not, to keep tvalid off the load enables
  // of the data flops.
  assign head_open = ~head_valid | pop;
  assign head_from_spare = pop & spare_valid;
  assign head_valid_next = (keep & head_open) | head_from_spare | (head_valid & ~pop);
  assign spare_valid_next = (keep & ~head_open) | (spare_valid & ~pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_spare) begin
      head_data  <= spare_data;
      head_pos   <= spare_pos;
      head_short <= spare_short;
      head_bad   <= spare_bad;
      head_mask  <= spare_mask;
    end else if (head_open) begin
      head_data  <= s_axis_tdata;
      head_pos   <= port_pos;
      head_short <= s_axis_tlast & ~port_end;
      head_bad   <= s_axis_tlast ^ port_end;
      head_mask  <= port_first & mask_req & ~mask_taken;
    end
    if (!spare_valid) begin
      spare_data  <= s_axis_tdata;
      spare_pos   <= port_pos;
      spare_short <= s_axis_tlast & ~port_end;
      spare_bad   <= s_axis_tlast ^ port_end;
      spare_mask  <= port_first & mask_req & ~mask_taken;
    end
  end

  // Raise tready while the spare entry stays free
  // A short frame also holds tready low until its padding is written, because the next frame's tag must not
  // replace the pending one before the first pair buffer of the short frame is complete.
  assign hold_next = (keep & s_axis_tlast & ~port_end) | (hold & ~pad_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold     <= 1'b0;
      tready_q <= 1'b0;
    end else begin
      hold     <= hold_next;
      tready_q <= ~stop & ~spare_valid_next & ~hold_next;
    end
  end

  // Load the working mask with the first beat of the frame
  // The working mask survives a core reset, so only the block reset clears it.
  assign mask_load = (pop && head_mask) || blk_rst;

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
    end else if (pop && head_mask) begin
      mask_ack <= 1'b1;
    end
  end

  // Zero the flagged antennas of the beat
  // The beat that loads the mask is written in the same cycle and takes its flags from the new mask.
  assign beat_mask = head_mask ? cfg_mask[3:0] : working_mask[4*head_pos+:4];

  for (genvar j = 0; j < 4; j++) begin : g_flag
    assign masked_data[16*j+15:16*j] = beat_mask[j] ? 16'd0 : head_data[16*j+15:16*j];
  end

  // Write the head beat or a padding beat into its pair buffer
  // A beat that opens a pair buffer waits until the buffer is free. Padding runs alone, because the head waits
  // while it does.
  assign pop = head_valid & ~padding & ((head_pos[2:0] != 3'd0) | ~full[head_pos[3]]);
  assign pad_write = padding & ~full[pad_pos[3]];
  assign pad_done = pad_write & (pad_pos == 6'd63);
  assign write_go = pop | pad_write;
  assign write_pos = padding ? pad_pos : head_pos;
  assign write_data = padding ? 64'd0 : masked_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      padding <= 1'b0;
      pad_pos <= 6'd0;
    end else if (pop && head_short) begin
      padding <= 1'b1;
      pad_pos <= head_pos + 6'd1;
    end else if (pad_write) begin
      padding <= ~pad_done;
      pad_pos <= pad_pos + 6'd1;
    end
  end

  // Mark a frame void from any beat with an early or late tlast
  assign void_now = (frame_void & (head_pos != 6'd0)) | head_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_void <= 1'b0;
    end else if (pop) begin
      frame_void <= void_now;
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
      last_void <= padding ? frame_void : void_now;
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
