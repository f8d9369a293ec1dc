// Stokes accumulation unit test
module tb_stokes;

  parameter int LANES = 2;
  parameter int SEED = 1;

  localparam int PIXELS = 1024;
  localparam int RING = 4;

  // Clock and DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic                          in_valid = 1'b0;
  logic                          in_sof = 1'b0;
  logic                          in_eof = 1'b0;
  logic [4:0]                    in_tag = '0;
  logic [8:0]                    in_index = '0;
  logic                          in_odd = 1'b0;
  logic signed [LANES-1:0][15:0] x_re = '0;
  logic signed [LANES-1:0][15:0] x_im = '0;
  logic signed [LANES-1:0][15:0] y_re = '0;
  logic signed [LANES-1:0][15:0] y_im = '0;
  logic                          frame_done;
  logic                          frame_done_accum;
  logic                          saturated;
  logic                          overrun;
  logic                          dump_start;
  logic                          dump_busy;
  logic                          rd_en;
  logic [8:0]                    rd_index;
  logic [255:0]                  rd_data;
  logic [127:0]                  m_axis_tdata;
  logic                          m_axis_tvalid;
  logic                          m_axis_tlast;
  logic [1:0]                    m_axis_tuser;
  logic                          m_axis_tready = 1'b0;
  logic                          close_req = 1'b0;
  logic                          close_done;
  logic                          image_sent;

  stokes #(.LANES(LANES)) u_stokes (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_eof           (in_eof),
    .in_tag           (in_tag),
    .in_index         (in_index),
    .in_odd           (in_odd),
    .x_re             (x_re),
    .x_im             (x_im),
    .y_re             (y_re),
    .y_im             (y_im),
    .frame_done       (frame_done),
    .frame_done_accum (frame_done_accum),
    .saturated        (saturated),
    .overrun          (overrun),
    .dump_start       (dump_start),
    .dump_busy        (dump_busy),
    .rd_en            (rd_en),
    .rd_index         (rd_index),
    .rd_data          (rd_data)
  );

  image_out u_image_out (
    .clk           (clk),
    .rst           (rst),
    .port_en       (!rst),
    .dump_start    (dump_start),
    .dump_busy     (dump_busy),
    .rd_en         (rd_en),
    .rd_index      (rd_index),
    .rd_data       (rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .close_req     (close_req),
    .close_done    (close_done),
    .image_sent    (image_sent)
  );

  // Error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[stokes] ERROR at %0t: %s", $time, message);
    end
  endfunction

  // Reference model
  typedef logic [127:0] pixel_t;

  longint  ref_acc [PIXELS][4];
  pixel_t  pending [PIXELS];
  bit      pending_valid = 1'b0;
  pixel_t  expected [RING][PIXELS];
  int      expected_head = 0;
  int      expected_tail = 0;
  bit      accum_order [$];
  int      frames_sent = 0;
  int      ref_saturations = 0;

  logic signed [15:0] pixel_x_re [PIXELS];
  logic signed [15:0] pixel_x_im [PIXELS];
  logic signed [15:0] pixel_y_re [PIXELS];
  logic signed [15:0] pixel_y_im [PIXELS];

  function automatic int bitrev5(input int value);
    int result = 0;
    for (int b = 0; b < 5; b++) begin
      result |= ((value >> b) & 1) << (4 - b);
    end
    return result;
  endfunction

  function automatic longint scale(input longint value);
    return (value + 512) >>> 10;
  endfunction

  function automatic void stokes_of(input int n, output longint s [4]);
    longint xr = longint'(pixel_x_re[n]);
    longint xi = longint'(pixel_x_im[n]);
    longint yr = longint'(pixel_y_re[n]);
    longint yi = longint'(pixel_y_im[n]);
    s[0] = scale(xr * xr + xi * xi + yr * yr + yi * yi);
    s[1] = scale(xr * xr + xi * xi - yr * yr - yi * yi);
    s[2] = scale(2 * (xr * yr + xi * yi));
    s[3] = scale(2 * (xi * yr - xr * yi));
  endfunction

  // Update one pixel, return 1 on saturation
  function automatic bit accumulate(input int n, input bit first, input bit empty);
    longint s [4];
    bit      clip = 1'b0;
    stokes_of(n, s);
    for (int j = 0; j < 4; j++) begin
      longint value = empty ? 64'sd0 : s[j];
      if (first) begin
        ref_acc[n][j] = value;
      end else begin
        longint total = ref_acc[n][j] + value;
        if (total > 64'sd2147483647) begin
          total = 64'sd2147483647;
          clip = 1'b1;
        end else if (total < -64'sd2147483648) begin
          total = -64'sd2147483648;
          clip = 1'b1;
        end
        ref_acc[n][j] = total;
      end
    end
    return clip;
  endfunction

  // Fill the frame's pixels; mode 0 random, mode 1 full scale
  task automatic make_pixels(input int mode);
    for (int n = 0; n < PIXELS; n++) begin
      if (mode == 1 && n % 4 != 3) begin
        pixel_x_re[n] = -16'sd32768;
        pixel_x_im[n] = -16'sd32768;
        pixel_y_re[n] = (n % 4 == 1) ? 16'sd32767 : -16'sd32768;
        pixel_y_im[n] = (n % 4 == 0) ? -16'sd32768 : 16'sd32767;
      end else begin
        pixel_x_re[n] = 16'($urandom());
        pixel_x_im[n] = 16'($urandom());
        pixel_y_re[n] = 16'($urandom());
        pixel_y_im[n] = 16'($urandom());
      end
    end
  endtask

  // Apply a frame to the reference, pair by pair as the loop writes
  task automatic reference_frame(input bit accum, input bit first, input bit last, input bit empty);
    if (accum && !(empty && !first)) begin
      for (int k = 0; k < PIXELS / 2; k++) begin
        int v = bitrev5(k % 32);
        int u = 2 * (k / 32);
        bit low_clip = accumulate(32 * v + u, first, empty);
        bit high_clip = accumulate(32 * v + u + 1, first, empty);
        if (LANES == 2) begin
          ref_saturations += int'(low_clip || high_clip);
        end else begin
          ref_saturations += int'(low_clip) + int'(high_clip);
        end
      end
    end
    if (accum && last) begin
      for (int n = 0; n < PIXELS; n++) begin
        pending[n] = {ref_acc[n][3][31:0], ref_acc[n][2][31:0], ref_acc[n][1][31:0], ref_acc[n][0][31:0]};
      end
      pending_valid = 1'b1;
    end
  endtask

  // Stream driver
  int gap_mode = 1;

  function automatic int draw_gap();
    int roll = int'($urandom_range(99));
    if (gap_mode == 0) begin
      return 0;
    end
    if (roll < 85) begin
      return 0;
    end
    return int'($urandom_range(5, 1));
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  task automatic present(input int index, input bit odd, input int low, input int high, input bit sof,
                         input bit eof, input logic [4:0] tag);
    @(negedge clk);
    in_valid = 1'b1;
    in_sof   = sof;
    in_eof   = eof;
    in_tag   = sof ? tag : 5'($urandom());
    in_index = 9'(index);
    in_odd   = odd;
    x_re[0]  = pixel_x_re[low];
    x_im[0]  = pixel_x_im[low];
    y_re[0]  = pixel_y_re[low];
    y_im[0]  = pixel_y_im[low];
    if (LANES == 2) begin
      x_re[LANES-1] = pixel_x_re[high];
      x_im[LANES-1] = pixel_x_im[high];
      y_re[LANES-1] = pixel_y_re[high];
      y_im[LANES-1] = pixel_y_im[high];
    end
  endtask

  task automatic send_frame(input bit accum, input bit first, input bit last, input bit empty,
                            input int mode);
    logic [4:0] tag = {1'b0, empty, last && accum, first && accum, accum};
    make_pixels(mode);
    reference_frame(accum, first, last, empty);
    accum_order.push_back(accum);
    for (int k = 0; k < PIXELS / LANES; k++) begin
      int s = k % 32;
      int v = bitrev5(s);
      int u = (LANES == 2) ? 2 * (k / 32) : k / 32;
      present(32 * (u / 2) + s, LANES == 1 && u % 2 == 1, 32 * v + u, 32 * v + u + 1, k == 0,
              k == PIXELS / LANES - 1, tag);
      idle_cycles(draw_gap());
    end
    idle_cycles(draw_gap());
    frames_sent++;
  endtask

  // Receiver; mode 0 ready, 1 random, 2 stalled, 3 a budget of beats
  int rx_mode = 0;
  int rx_budget = 0;
  int rx_beat = 0;
  int images_received = 0;
  int aborts_received = 0;
  int sent_pulses = 0;
  int done_pulses = 0;
  int overruns = 0;
  int saturations = 0;
  int dump_cycles = 0;
  int dump_timer = 0;

  always @(negedge clk) begin
    case (rx_mode)
      0: m_axis_tready = 1'b1;
      1: m_axis_tready = $urandom_range(99) < 75;
      2: m_axis_tready = 1'b0;
      default: m_axis_tready = rx_budget > 0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst && m_axis_tvalid && m_axis_tready) begin
      if (rx_mode == 3) begin
        rx_budget--;
      end
      if ($isunknown(m_axis_tdata)) begin
        fail($sformatf("unknown data at pixel %0d", rx_beat));
      end
      if (m_axis_tuser[1]) begin
        if (!m_axis_tlast || m_axis_tdata != '0 || rx_beat == 0) begin
          fail("malformed abort beat");
        end
        aborts_received++;
        expected_head++;
        rx_beat = 0;
        $display("[stokes] abort beat received");
      end else begin
        if (expected_head == expected_tail) begin
          fail("beat without an expected image");
        end else if (m_axis_tdata != expected[expected_head % RING][rx_beat]) begin
          fail($sformatf("image %0d pixel %0d: got %h expected %h", images_received, rx_beat,
                         m_axis_tdata, expected[expected_head % RING][rx_beat]));
        end
        if (m_axis_tuser[0] != (rx_beat == 0) || m_axis_tlast != (rx_beat == PIXELS - 1)) begin
          fail($sformatf("framing at pixel %0d: tuser %b tlast %b", rx_beat, m_axis_tuser, m_axis_tlast));
        end
        rx_beat++;
        if (rx_beat == PIXELS) begin
          rx_beat = 0;
          expected_head++;
          images_received++;
          $display("[stokes] image %0d received", images_received);
        end
      end
    end
  end

  // Pulse monitors
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, dump_busy, rd_en, frame_done, saturated,
                      overrun, dump_start, close_done, image_sent})) begin
        fail("unknown control output");
      end
      if (image_sent) begin
        sent_pulses++;
      end
      if (saturated) begin
        saturations++;
      end
      if (frame_done) begin
        if (accum_order.size() == 0) begin
          fail("frame_done without a frame");
        end else if (accum_order.pop_front() != frame_done_accum) begin
          fail("frame_done_accum differs from the tag");
        end
        done_pulses++;
      end
      if (dump_start || overrun) begin
        if (!pending_valid || (dump_start && overrun)) begin
          fail("dump_start or overrun without a finished integration");
        end
        pending_valid = 1'b0;
      end
      if (dump_start) begin
        expected[expected_tail % RING] = pending;
        expected_tail++;
        dump_timer = 0;
      end
      if (overrun) begin
        overruns++;
        $display("[stokes] overrun reported");
      end
      dump_timer++;
      if (image_sent) begin
        dump_cycles = dump_timer;
      end
    end
  end

  // Sequences
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
  endtask

  task automatic wait_quiet();
    int limit = 0;
    while ((done_pulses != frames_sent || dump_busy) && limit < 200000) begin
      @(negedge clk);
      in_valid = 1'b0;
      limit++;
    end
    if (limit == 200000) begin
      fail("timeout waiting for the pipeline to drain");
    end
  endtask

  task automatic wait_dump_idle();
    int limit = 0;
    while (dump_busy && limit < 200000) begin
      @(negedge clk);
      in_valid = 1'b0;
      limit++;
    end
    if (limit == 200000) begin
      fail("timeout waiting for the dump");
    end
  endtask

  // Run an integration; frame_kinds holds, per frame, 0 normal, 1 void, 2 not accumulated
  task automatic integration(input string name, input int frame_kinds [], input int mode);
    int count = frame_kinds.size();
    int position = 0;
    $display("[stokes] integration %s, %0d frames", name, count);
    for (int f = 0; f < count; f++) begin
      bit accum = frame_kinds[f] != 2;
      bit is_last = 1'b0;
      if (accum) begin
        is_last = 1'b1;
        for (int g = f + 1; g < count; g++) begin
          if (frame_kinds[g] != 2) begin
            is_last = 1'b0;
          end
        end
      end
      if (is_last && rx_mode != 2) begin
        wait_dump_idle();
      end
      send_frame(accum, accum && position == 0, is_last, frame_kinds[f] == 1, mode);
      if (accum) begin
        position++;
      end
    end
  endtask

  task automatic reset_units(input int length);
    @(negedge clk);
    rst = 1'b1;
    in_valid = 1'b0;
    accum_order.delete();
    pending_valid = 1'b0;
    wait_cycles(length);
    rst = 1'b0;
    frames_sent = 0;
    done_pulses = 0;
    rx_beat = 0;
    expected_head = expected_tail;
  endtask

  task automatic close_during_dump(input int beats_before, input bit expect_abort);
    int aborts_before = aborts_received;
    int images_before = images_received;
    int limit = 0;
    rx_budget = beats_before;
    rx_mode = 3;
    integration("closed", '{0, 0, 0}, 0);
    while (!(rx_budget == 0 && m_axis_tvalid) && limit < 100000) begin
      @(negedge clk);
      in_valid = 1'b0;
      limit++;
    end
    wait_cycles(5);
    $display("[stokes] close request with beat %0d held", beats_before);
    close_req = 1'b1;
    wait_cycles(10);
    if (close_done || !dump_busy) begin
      fail("close finished before the held beat was taken");
    end
    rx_mode = 0;
    limit = 0;
    while (!close_done && limit < 100) begin
      @(negedge clk);
      in_valid = 1'b0;
      limit++;
    end
    if (!close_done || dump_busy) begin
      fail("close did not finish");
    end
    if (aborts_received - aborts_before != int'(expect_abort)) begin
      fail("wrong number of abort beats");
    end
    if (images_received - images_before != int'(!expect_abort)) begin
      fail("wrong number of complete images at the close");
    end
    reset_units(16);
    close_req = 1'b0;
  endtask

  initial begin
    void'($urandom(SEED));
    $display("[stokes] LANES %0d seed %0d", LANES, SEED);

    // Reset and close while idle
    reset_units(4);
    close_req = 1'b1;
    wait_cycles(3);
    if (!close_done) begin
      fail("close_done low while idle");
    end
    close_req = 1'b0;
    wait_cycles(2);

    // Integrations with gaps and backpressure
    rx_mode = 1;
    gap_mode = 1;
    integration("dropped", '{2, 2}, 0);
    integration("A", '{0, 0, 0}, 0);
    integration("B", '{1, 0, 2, 1, 0}, 0);
    integration("C", '{0, 0, 1}, 0);
    wait_quiet();

    // Overrun while the receiver stalls
    rx_mode = 2;
    integration("D", '{0, 0, 0}, 0);
    wait_cycles(20);
    integration("E", '{0, 0, 0}, 0);
    wait_cycles(20);
    if (overruns != 1) begin
      fail("overrun not reported");
    end
    rx_mode = 1;
    integration("F", '{0, 0, 0, 0}, 0);
    wait_quiet();

    // Full rate, no gaps
    rx_mode = 0;
    gap_mode = 0;
    integration("G", '{0, 0, 0}, 0);
    integration("H", '{0, 0, 0}, 0);
    wait_quiet();
    $display("[stokes] dump took %0d cycles at full rate", dump_cycles);
    if (dump_cycles > PIXELS + 12) begin
      fail("dump slower than one beat a cycle");
    end

    // Saturation over 514 full-scale frames
    begin
      automatic int kinds [] = new[514];
      foreach (kinds[f]) begin
        kinds[f] = 0;
      end
      integration("saturating", kinds, 1);
    end
    wait_quiet();
    $display("[stokes] saturation pulses %0d, expected %0d", saturations, ref_saturations);
    if (saturations != ref_saturations || saturations == 0) begin
      fail("saturation count differs");
    end

    // Core reset closes an open image
    gap_mode = 1;
    close_during_dump(100, 1'b1);
    close_during_dump(PIXELS - 1, 1'b0);

    // Accumulate again after the reset
    rx_mode = 1;
    integration("after reset", '{0, 1, 0}, 0);
    wait_quiet();
    wait_cycles(2);

    // Totals
    if (images_received != sent_pulses) begin
      fail($sformatf("%0d images but %0d image_sent pulses", images_received, sent_pulses));
    end
    if (expected_head != expected_tail) begin
      fail("images still expected");
    end
    $display("[stokes] images %0d, aborts %0d, overruns %0d, saturations %0d", images_received,
             aborts_received, overruns, saturations);
    if (images_received != 10 || aborts_received != 1) begin
      fail("expected 10 complete images and 1 aborted image");
    end
    if (errors == 0) begin
      $display("[stokes] PASS");
      $finish;
    end else begin
      $display("[stokes] FAIL with %0d errors", errors);
      $fatal(1, "stokes unit test failed");
    end
  end

  // Watchdog
  initial begin
    #40000000;
    $display("[stokes] FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
