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
  logic [15:0] remaining;
  logic        at_end;
  logic        before_end;
  logic        restart;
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
  // The frames left after the current one are counted down. Flags for one and for none left are registered
  // ahead of the next frame start, and the tag needs no compare with the length.
  always_comb begin
    accumulate = 1'b0;
    lost_sync = 1'b0;
    restart = 1'b0;
    if (cfg_enable) begin
      if (!aligned) begin
        accumulate = marked;
        restart = 1'b1;
      end else begin
        accumulate = 1'b1;
        lost_sync = marked ^ at_end;
        restart = marked | at_end;
      end
    end
  end

  // The swap goes to the first frame of an integration, once per request.
  assign take_swap = swap_req & ~swap_ack & ~swap_tagged;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned     <= 1'b0;
      remaining   <= 16'd2;
      at_end      <= 1'b0;
      before_end  <= 1'b0;
      swap_tagged <= 1'b0;
    end else begin
      if (!cfg_enable) begin
        aligned <= 1'b0;
      end else if (frame_start && marked) begin
        aligned <= 1'b1;
      end
      if (frame_start && accumulate) begin
        if (restart) begin
          remaining  <= cfg_int_len - 16'd1;
          at_end     <= cfg_int_len == 16'd1;
          before_end <= cfg_int_len == 16'd2;
        end else begin
          remaining  <= remaining - 16'd1;
          at_end     <= before_end;
          before_end <= remaining == 16'd2;
        end
      end
      if (!swap_req) begin
        swap_tagged <= 1'b0;
      end else if (frame_start && accumulate && restart && take_swap) begin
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
    tag_next[TAG_FIRST] = accumulate & restart;
    tag_next[TAG_LAST] = accumulate & (restart ? cfg_int_len == 16'd1 : before_end);
    tag_next[TAG_SWAP] = accumulate & restart & take_swap;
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
  // The events are registered first and counted a cycle later, to keep the carry chains off the paths from
  // the other units.
  logic [3:0] count_events;

  always_ff @(posedge clk) begin
    if (blk_rst) begin
      count_events <= 4'd0;
    end else begin
      count_events <= {short_frame | long_frame, overrun, image_sent, frame_start};
    end
  end

  always_ff @(posedge clk) begin
    if (blk_rst) begin
      frame_count     <= 32'd0;
      image_count     <= 32'd0;
      drop_count      <= 32'd0;
      bad_frame_count <= 32'd0;
    end else begin
      if (count_events[0]) begin
        frame_count <= frame_count + 32'd1;
      end
      if (count_events[1]) begin
        image_count <= image_count + 32'd1;
      end
      if (count_events[2]) begin
        drop_count <= drop_count + 32'd1;
      end
      if (count_events[3]) begin
        bad_frame_count <= bad_frame_count + 32'd1;
      end
    end
  end

endmodule
