// Frame and integration control
module frame_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        blk_rst,
  input  logic        sync_in,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_int_len,
  input  logic        frame_start,
  input  logic        short_frame,
  input  logic        long_frame,
  output logic [4:0]  frame_tag,
  output logic        frame_tag_valid,
  input  logic        swap_req,
  input  logic        swap_ack,
  output logic        swap_idle,
  input  logic        frame_done,
  input  logic        frame_done_accum,
  input  logic        saturated,
  input  logic        overrun,
  input  logic        clipped,
  input  logic        image_sent,
  input  logic [5:0]  err_clear,
  output logic [5:0]  err_flags,
  output logic        synced,
  output logic [31:0] frame_count,
  output logic [31:0] image_count,
  output logic [31:0] drop_count,
  output logic [31:0] bad_frame_count
);

  localparam int TAG_ACCUM = 0;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST = 2;
  localparam int TAG_SWAP = 4;

  logic        sync_port;
  logic        sync_previous;
  logic        sync_rise;
  logic        sync_pending;
  logic        marked;
  logic        aligned;
  logic [15:0] count;
  logic [15:0] length;
  logic [15:0] count_expected;
  logic [15:0] count_next;
  logic [15:0] length_next;
  logic        accumulate;
  logic        lost_sync;
  logic        swap_tagged;
  logic        take_swap;
  logic [3:0]  in_flight;
  logic        in_flight_up;
  logic        in_flight_down;
  logic [5:0]  err_events;
  logic [4:0]  tag_next;

  // Register sync_in at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_port     <= 1'b0;
      sync_previous <= 1'b0;
    end else begin
      sync_port     <= sync_in;
      sync_previous <= sync_port;
    end
  end

  assign sync_rise = sync_port & ~sync_previous;

  // Hold a sync edge until the frame start that it marks
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_pending <= 1'b0;
    end else if (frame_start) begin
      sync_pending <= 1'b0;
    end else if (sync_rise) begin
      sync_pending <= 1'b1;
    end
  end

  assign marked = sync_pending | sync_rise;

  // Position of the frame in its integration
  assign count_expected = (count == length - 16'd1) ? 16'd0 : count + 16'd1;

  always_comb begin
    accumulate = 1'b0;
    lost_sync = 1'b0;
    count_next = count;
    length_next = length;
    if (cfg_enable) begin
      if (!aligned) begin
        accumulate = marked;
        count_next = 16'd0;
      end else begin
        accumulate = 1'b1;
        lost_sync = marked ? count_expected != 16'd0 : count_expected == 16'd0;
        count_next = marked ? 16'd0 : count_expected;
      end
    end
    if (accumulate && count_next == 16'd0) begin
      length_next = cfg_int_len;
    end
  end

  // The swap goes to the first frame of an integration, once per request.
  assign take_swap = swap_req & ~swap_ack & ~swap_tagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      count       <= 16'd0;
      length      <= 16'd3;
      swap_tagged <= 1'b0;
    end else begin
      if (!cfg_enable) begin
        aligned <= 1'b0;
      end else if (frame_start && marked) begin
        aligned <= 1'b1;
      end
      if (frame_start && accumulate) begin
        count  <= count_next;
        length <= length_next;
      end
      if (!swap_req) begin
        swap_tagged <= 1'b0;
      end else if (frame_start && accumulate && count_next == 16'd0 && take_swap) begin
        swap_tagged <= 1'b1;
      end
    end
  end

  // Issue the tag in the cycle after the frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_tag_valid <= 1'b0;
    end else begin
      frame_tag_valid <= frame_start;
    end
  end

  always_comb begin
    tag_next = 5'd0;
    tag_next[TAG_ACCUM] = accumulate;
    tag_next[TAG_FIRST] = accumulate & (count_next == 16'd0);
    tag_next[TAG_LAST] = accumulate & (count_next == length_next - 16'd1);
    tag_next[TAG_SWAP] = accumulate & (count_next == 16'd0) & take_swap;
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_tag <= tag_next;
    end
  end

  // Count accumulating frames in flight
  assign in_flight_up = frame_start & accumulate;
  assign in_flight_down = frame_done & frame_done_accum;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 4'd0;
    end else if (in_flight_up && !in_flight_down) begin
      in_flight <= in_flight + 4'd1;
    end else if (in_flight_down && !in_flight_up) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  assign synced = cfg_enable & aligned;
  assign swap_idle = ~synced & (in_flight == 4'd0);

  // Sticky error bits, set wins over clear
  assign err_events = {long_frame, short_frame, clipped, saturated, overrun, frame_start & lost_sync};

  always_ff @(posedge clk) begin
    if (blk_rst) begin
      err_flags <= 6'd0;
    end else begin
      err_flags <= (err_flags & ~err_clear) | err_events;
    end
  end

  // Counters survive a core reset
  always_ff @(posedge clk) begin
    if (blk_rst) begin
      frame_count     <= 32'd0;
      image_count     <= 32'd0;
      drop_count      <= 32'd0;
      bad_frame_count <= 32'd0;
    end else begin
      if (frame_start) begin
        frame_count <= frame_count + 32'd1;
      end
      if (image_sent) begin
        image_count <= image_count + 32'd1;
      end
      if (overrun) begin
        drop_count <= drop_count + 32'd1;
      end
      if (short_frame || long_frame) begin
        bad_frame_count <= bad_frame_count + 32'd1;
      end
    end
  end

endmodule
