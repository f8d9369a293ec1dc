// Image readout
module image_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_en,
  input  logic         dump_start,
  output logic         dump_busy,
  output logic         rd_en,
  output logic [8:0]   rd_index,
  input  logic [255:0] rd_data,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  input  logic         m_axis_tready,
  input  logic         close_req,
  output logic         close_done,
  output logic         image_sent
);

  localparam int DEPTH = 3;

  // Output register
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;
  logic [1:0]   out_user;
  logic         handshake;
  logic         out_free;

  assign m_axis_tdata  = out_data;
  assign m_axis_tvalid = out_valid && port_en;
  assign m_axis_tlast  = out_last;
  assign m_axis_tuser  = out_user;

  assign handshake = m_axis_tvalid && m_axis_tready;
  assign out_free  = !out_valid || handshake;

  // Word buffer state
  logic [255:0] buffer [DEPTH];
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   fill;
  logic [1:0]   reserved;
  logic         half;
  logic [10:0]  beat;
  logic [9:0]   read_count;
  logic [2:0]   landing;
  logic         busy;

  // Beat sources
  logic closing;
  logic opened;
  logic load_next;
  logic move;
  logic load_abort;
  logic pop;
  logic issue;
  logic finish;

  // Staged beat
  // Pixels wait in a staging register so that the output register only chooses between the staged beat, the
  // abort beat and its own value. The port's ready then reaches the data flops through the enable alone.
  logic         next_valid;
  logic [127:0] next_data;
  logic         next_last;
  logic         next_first;

  assign closing   = busy && close_req;
  assign move      = out_free && next_valid && !closing;
  assign load_next = busy && !close_req && fill != 2'd0 && (!next_valid || out_free);
  assign pop       = load_next && half;

  // An image with no beat presented has not opened, so it ends without an abort beat. A staged beat that was
  // never presented is dropped.
  assign load_abort = closing && out_free && opened && !(handshake && out_last);

  // Reserve a word slot for every read in flight. A slot freed in this cycle can be taken at once.
  assign issue = busy && !close_req && !read_count[9] && (reserved != 2'(DEPTH) || pop);

  assign finish = (handshake && out_last) || (closing && !opened);

  // Dump state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (!busy) begin
      busy <= dump_start && !close_req;
    end else if (finish) begin
      busy <= 1'b0;
    end
  end

  assign dump_busy = busy;

  // Raster read order, word k holds pixels 2k and 2k + 1
  logic [4:0] row;
  logic [4:0] row_reversed;

  assign row = read_count[8:4];

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      row_reversed[b] = row[4-b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    rd_index <= {read_count[3:0], row_reversed};
  end

  // Track reads until their data lands
  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= '0;
    end else begin
      landing <= {landing[1:0], rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      read_count <= '0;
      reserved   <= '0;
      fill       <= '0;
      write_ptr  <= '0;
      read_ptr   <= '0;
      half       <= 1'b0;
      beat       <= '0;
    end else begin
      if (issue) begin
        read_count <= read_count + 10'd1;
      end
      reserved <= reserved + 2'(issue) - 2'(pop);
      fill     <= fill + 2'(landing[2]) - 2'(pop);
      if (landing[2]) begin
        write_ptr <= (write_ptr == 2'(DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      if (load_next) begin
        half <= !half;
        beat <= beat + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (landing[2]) begin
      buffer[write_ptr] <= rd_data;
    end
  end

  // Stage the next pixel
  logic [255:0] head;

  assign head = buffer[read_ptr];

  always_ff @(posedge clk) begin
    if (rst || !busy || closing) begin
      next_valid <= 1'b0;
    end else if (!next_valid || out_free) begin
      next_valid <= load_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_data  <= half ? head[255:128] : head[127:0];
      next_last  <= beat == 11'd1023;
      next_first <= beat == 11'd0;
    end
  end

  // Present the staged pixel or the abort beat
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= move || load_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_data <= next_data;
    end else if (load_abort) begin
      out_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
      out_user <= 2'b00;
    end else if (move) begin
      out_last <= next_last;
      out_user <= {1'b0, next_first};
    end else if (load_abort) begin
      out_last <= 1'b1;
      out_user <= 2'b10;
    end
  end

  // Mark the image open once its first beat is presented
  always_ff @(posedge clk) begin
    if (rst || !busy) begin
      opened <= 1'b0;
    end else if (move) begin
      opened <= 1'b1;
    end
  end

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      image_sent <= 1'b0;
    end else begin
      image_sent <= handshake && out_last && !out_user[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_done <= 1'b0;
    end else begin
      close_done <= close_req && !busy;
    end
  end

endmodule
