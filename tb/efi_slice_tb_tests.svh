// Testbench test sequences

  // Make a vector set active while the slice is idle
  task automatic need_set(int set);
    if (set_content[active_set] == set) begin
      return;
    end
    if (set_content[1 - active_set] != set) begin
      load_coefficients(set);
    end
    swap_idle();
  endtask

  // Drain, disable and compare the registers
  task automatic finish_test();
    settle();
    write_enable(1'b0);
    wait_cycles(frame_period);
    check_registers();
  endtask

  function automatic int odd_gap();
    int choices [8] = '{1, 3, 5, 7, 31, 33, 255, 513};
    return choices[rand_range(0, 7)];
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload and the frame period figure

  task automatic test_workload();
    int first_frame;
    int first_image;
    int measured_from;
    real frame_cycles;
    real per_frame;
    need_set(SET_B);
    write_int_len(3);
    write_enable(1'b1);
    first_frame = frames_started;
    first_image = image_tlast_cycle.size();

    // Queue six integrations of 3 frames, then two of 5
    for (int position = 0; position < 28; position++) begin
      if (position < 18) begin
        push_frame(any_frame(), BEATS, position % 3 == 0);
      end else begin
        push_frame(any_frame(), BEATS, (position - 18) % 5 == 0);
      end
    end

    // Change the length during the last short integration
    wait_frames(17);
    write_int_len(5);
    measured_from = first_frame + 3;
    $display("FIGURE workload_start_ns %0d", longint'(real'(frame_start_cycle[measured_from]) * period_ns));
    wait_source_idle();
    wait_images();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    // Frame period after the first integration
    frame_cycles = mean_frame_interval(measured_from);
    $display("FIGURE frame_cycles %0.1f", frame_cycles);
    check(frame_cycles > 0.0 && frame_cycles <= real'(frame_period),
          $sformatf("frame period %0.1f cycles, limit %0d", frame_cycles, frame_period));

    // Image period over integration length
    check(image_tlast_cycle.size() - first_image == 8,
          $sformatf("%0d images, expected 8", image_tlast_cycle.size() - first_image));
    for (int image = first_image + 1; image < image_tlast_cycle.size(); image++) begin
      per_frame = real'(image_tlast_cycle[image] - image_tlast_cycle[image - 1]) / real'(image_tlast_length[image]);
      check(per_frame >= frame_cycles - 2.0 && per_frame <= frame_cycles + 2.0,
            $sformatf("image %0d: %0.1f cycles a frame between tlast beats, frame starts give %0.1f",
                      image - first_image, per_frame, frame_cycles));
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Source paced at the frame rate (DR-3)

  task automatic test_paced();
    int first_frame;
    real frame_cycles;
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);
    first_frame = frames_started;
    push_integrations(3, 3, -1, GAP_PACED);
    wait_source_idle();
    frame_cycles = mean_frame_interval(first_frame + 3);
    note($sformatf("paced source: %0.1f cycles a frame", frame_cycles));
    check(frame_cycles > 0.0 && frame_cycles <= real'(frame_period),
          $sformatf("paced source gives %0.1f cycles a frame, limit %0d", frame_cycles, frame_period));
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Odd gaps between and inside frames (DR-1)

  task automatic test_gaps();
    frame_job_t job;
    need_set(SET_B);
    write_int_len(3);
    write_enable(1'b1);

    // Queue integrations of 3, 4 and 5 frames with odd gaps everywhere
    for (int length = 3; length <= 5; length++) begin
      for (int integration = 0; integration < 2; integration++) begin
        for (int position = 0; position < length; position++) begin
          job = make_job(any_frame(), BEATS, position == 0);
          job.gap_before = odd_gap();
          job.gap_mode = GAP_ODD;
          job_queue.push_back(job);
        end
      end
    end

    // Lengthen the integrations as the queue reaches them
    wait_frames(5);
    write_int_len(4);
    wait_frames(8);
    write_int_len(5);
    wait_source_idle();

    // Step the idle time before each frame by one cycle over more than a
    // transform slot. In one of these frames the first row pair is complete
    // in the cycle before a block may start, and its tag must still be its own.
    for (int position = 0; position < 35; position++) begin
      job = make_job(any_frame(), BEATS, position % 5 == 0);
      job.gap_before = 300 + position;
      job_queue.push_back(job);
    end
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Sync cases (DR-19, DR-20)

  // Queue frames from a plan, one letter a frame: S opens with a sync, a
  // dot has none, e and E are short without and with a sync, L is long with
  // a sync, l long without, and p carries a pulse in its middle that marks
  // the frame after it. Spaces are skipped.
  function automatic void push_plan(string plan);
    frame_job_t job;
    for (int index = 0; index < plan.len(); index++) begin
      job = make_job(any_frame());
      case (plan[index])
        "S": job.sync_start = 1'b1;
        "e": job.beats = 40;
        "E": begin
          job.beats = 20;
          job.sync_start = 1'b1;
        end
        "L": begin
          job.beats = BEATS + 9;
          job.sync_start = 1'b1;
        end
        "l": job.beats = BEATS + 1;
        "p": begin
          job.sync_beat = 30;
          job.sync_width = 3;
        end
        default: ;
      endcase
      if (plan[index] != " ") begin
        job_queue.push_back(job);
      end
    end
  endfunction

  task automatic test_sync();
    logic [31:0] status;
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);
    reg_expect(ADDR_STATUS, 32'd0, 32'd1 << ST_SYNCED);

    // In order: a normal integration, a missing sync, a doubled sync, an
    // early sync, a late sync, and two pulses that mark one frame
    push_plan("S.. ... SS.. S.S.. .S. pS..");
    wait_frames(1);
    reg_expect(ADDR_STATUS, 32'd1 << ST_SYNCED, 32'd1 << ST_SYNCED);
    wait_source_idle();
    settle();
    check_registers();
    clear_errors();

    // Clearing ENABLE discards the integration, and a new sync is needed
    push_plan("S.. .S..");
    wait_frames(2);
    write_enable(1'b0);
    reg_expect(ADDR_STATUS, 32'd0, 32'd1 << ST_SYNCED);
    wait_frames(1);
    write_enable(1'b1);
    wait_frames(1);
    reg_expect(ADDR_STATUS, 32'd0, 32'd1 << ST_SYNCED);
    wait_frames(1);
    reg_expect(ADDR_STATUS, 32'd1 << ST_SYNCED, 32'd1 << ST_SYNCED);
    finish_test();
    read_status(status);
    check(status[ST_SYNCED] == 1'b0, "SYNCED still set with ENABLE clear");
  endtask

  // ---------------------------------------------------------------------------
  // Early and late tlast, on first frames and inside integrations (DR-7)

  task automatic test_tlast();
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);

    // Short and long frames in every position of an integration
    push_plan("S.. Se. E.. L.. Sl. S.e S.l");
    settle();
    check_registers();

    // Each error bit clears alone
    reg_write(ADDR_ERROR, 32'd1 << ERR_SHORT_FRAME);
    expected_error[ERR_SHORT_FRAME] = 1'b0;
    reg_expect(ADDR_ERROR, 32'(expected_error));
    reg_write(ADDR_ERROR, 32'd1 << ERR_LONG_FRAME);
    expected_error[ERR_LONG_FRAME] = 1'b0;
    reg_expect(ADDR_ERROR, 32'(expected_error));

    // Malformed frames still count while the slice is disabled
    write_enable(1'b0);
    push_plan("e l .");
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Image receiver stalls, within the tolerance and beyond it (DR-2)

  task automatic test_stall();
    int tolerance = 3 * frame_period - 1040;
    int base_images = images_done;
    int base_integration = integration_index;
    logic [31:0] status;
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);
    note($sformatf("stall tolerance %0d cycles an image", tolerance));

    // The fourth integration ends while the third image is stalled
    drop_plan.push_back(base_integration + 4);
    push_integrations(6, 3, -1);

    // Random stalls up to the tolerance on the first image
    sink_random = 1'b1;
    sink_stall_budget = tolerance;
    while (images_done < base_images + 1) begin
      wait_cycles(16);
    end
    sink_random = 1'b0;

    // One stall of the whole tolerance on the second
    sink_stall_pixel = 300;
    sink_stall_length = tolerance;
    while (images_done < base_images + 2) begin
      wait_cycles(16);
    end

    // A longer stall on the third overruns the fourth integration
    sink_stall_pixel = 500;
    sink_stall_length = tolerance + 300;
    while (sink_stall_left == 0) begin
      wait_cycles(1);
    end
    read_status(status);
    check(status[ST_DUMP_BUSY] == 1'b1, "DUMP_BUSY clear during a stalled dump");
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient load, swap, rejected writes, and the assembly register (DR-4)

  task automatic test_coef();
    logic [1:0] response;
    logic [31:0] status;
    int base;
    need_set(SET_A);
    load_coefficients(SET_B);

    // Stage lanes 0 to 2 of pair 0 of set a, without committing them
    for (int lane = 0; lane < 3; lane++) begin
      reg_write(ADDR_COEF + 16'(4 * lane), coef_lanes[SET_A][lane]);
    end
    write_int_len(3);
    write_enable(1'b1);
    base = frames_started;
    push_integrations(3, 3, -1);

    // Request the swap twice inside the first integration
    wait_frames(2);
    swap_pending();
    write_command(CMD_SWAP);

    // Check that coefficient writes are refused while the swap waits
    for (int lane = 0; lane < 3; lane++) begin
      reg_write_expect(ADDR_COEF + 16'(4 * lane), ~coef_lanes[SET_A][lane], 4'hF, SLVERR);
    end
    reg_write_expect(ADDR_COEF + 16'(16 * 5 + 12), 32'h7f7f_8080, 4'hF, SLVERR);
    read_expect_error(ADDR_COEF + 16'(16 * 5 + 12));
    reg_expect(ADDR_INT_LEN, 32'd3);
    reg_expect(ADDR_STATUS, 32'd1 << ST_SWAP_PENDING, 32'd1 << ST_SWAP_PENDING);

    // The first frame of the second integration takes the swap in correction
    wait_frames(base + 4 - frames_started);
    wait_status(ST_SWAP_PENDING, 1'b0);
    reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'd1 << ST_ACTIVE_SET);

    // Commit pair 0 with lane 3 alone, which needs the staged lanes intact
    reg_write(ADDR_COEF + 16'd12, coef_lanes[SET_A][3]);
    swap_pending();

    // Disable and swap 20 cycles after the last beat. The frames still in
    // the pipeline keep their own set (DR-18).
    wait_source_idle();
    wait_cycles(20);
    write_enable(1'b0);
    write_command(CMD_SWAP);
    reg_expect(ADDR_STATUS, 32'd1 << ST_SWAP_PENDING, 32'd1 << ST_SWAP_PENDING);
    wait_status(ST_SWAP_PENDING, 1'b0);
    active_set = 1 - active_set;
    reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'd1 << ST_ACTIVE_SET);
    finish_test();

    // Swap while idle, then a coefficient write and an enable right behind it
    reg_write(ADDR_CMD, 32'd1 << CMD_SWAP);
    axil_write(ADDR_COEF, coef_lanes[SET_A][0], 4'hF, response);
    note($sformatf("coefficient write right after an idle swap: response %b", response));
    check(response == OKAY || response == SLVERR, $sformatf("coefficient write response %b", response));
    write_enable(1'b1);
    wait_status(ST_SWAP_PENDING, 1'b0);
    active_set = 1 - active_set;
    reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'd1 << ST_ACTIVE_SET);
    write_enable(1'b0);
    read_status(status);
    check(status[ST_SWAP_PENDING] == 1'b0, "SWAP_PENDING set after the idle swap");
  endtask

  // ---------------------------------------------------------------------------
  // Register map and AXI4-Lite responses

  task automatic test_registers();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [15:0] unmapped [8] = '{16'h0028, 16'h003C, 16'h0060, 16'h0100, 16'h1FFC, 16'h4000, 16'h8000, 16'hFFFC};

    // Identity and reset values
    reg_expect(ADDR_ID, 32'h4546_0100 + 32'(lanes));
    reg_expect(ADDR_CTRL, 32'(model_enable), 32'h1);
    reg_expect(ADDR_INT_LEN, 32'(model_int_len), 32'hFFFF);
    reg_expect(ADDR_CMD, 32'd0);

    // Integration length limits
    reg_write_expect(ADDR_INT_LEN, 32'd2, 4'hF, SLVERR);
    reg_write_expect(ADDR_INT_LEN, 32'd0, 4'hF, SLVERR);
    reg_expect(ADDR_INT_LEN, 32'(model_int_len), 32'hFFFF);
    write_int_len(65535);
    reg_expect(ADDR_INT_LEN, 32'd65535, 32'hFFFF);
    write_int_len(4);
    reg_expect(ADDR_INT_LEN, 32'd4, 32'hFFFF);

    // Partial strobes write nothing
    reg_write_expect(ADDR_CTRL, 32'd1, 4'h1, SLVERR);
    reg_expect(ADDR_CTRL, 32'd0, 32'h1);
    reg_write_expect(ADDR_INT_LEN, 32'd9, 4'h3, SLVERR);
    reg_expect(ADDR_INT_LEN, 32'd4, 32'hFFFF);
    reg_write_expect(ADDR_MASK, 32'hFFFF_FFFF, 4'h7, SLVERR);
    reg_write_expect(ADDR_COEF, 32'hFFFF_FFFF, 4'h0, SLVERR);

    // Mask words read back
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_MASK + 16'(4 * word), 32'h0101_0101 << word ^ 32'(word));
    end
    axil_ready_delay = 3;
    for (int word = 0; word < 8; word++) begin
      reg_expect(ADDR_MASK + 16'(4 * word), 32'h0101_0101 << word ^ 32'(word));
    end
    axil_ready_delay = 0;
    write_mask(mask_registers < 0 ? 0 : mask_registers);
    reg_expect(ADDR_MASK, mask_words[mask_registers][0]);
    reg_expect(ADDR_MASK + 16'd28, mask_words[mask_registers][7]);

    // Read-only registers refuse writes
    reg_write_expect(ADDR_ID, 32'd0, 4'hF, SLVERR);
    reg_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, SLVERR);
    reg_write_expect(ADDR_FRAME_COUNT, 32'd77, 4'hF, SLVERR);
    reg_write_expect(ADDR_IMAGE_COUNT, 32'd77, 4'hF, SLVERR);
    reg_write_expect(ADDR_DROP_COUNT, 32'd77, 4'hF, SLVERR);
    reg_write_expect(ADDR_BAD_FRAME_COUNT, 32'd77, 4'hF, SLVERR);
    reg_expect(ADDR_ID, 32'h4546_0100 + 32'(lanes));

    // Address bits 1 and 0 are ignored
    reg_expect(ADDR_ID + 16'd3, 32'h4546_0100 + 32'(lanes));
    reg_write(ADDR_INT_LEN + 16'd2, 32'd5);
    reg_expect(ADDR_INT_LEN + 16'd1, 32'd5, 32'hFFFF);
    model_int_len = 5;

    // Unmapped and write-only addresses
    foreach (unmapped[index]) begin
      read_expect_error(unmapped[index]);
      reg_write_expect(unmapped[index], 32'hA5A5_A5A5, 4'hF, SLVERR);
    end
    read_expect_error(ADDR_COEF);
    read_expect_error(ADDR_COEF + 16'h1FFC);

    // Present a write and a read together and expect the new value
    axil_write_read(ADDR_INT_LEN, 32'd7, ADDR_INT_LEN, write_response, data, read_response);
    check(write_response == OKAY && read_response == OKAY && data[15:0] == 16'd7,
          $sformatf("same-cycle write and read of INT_LEN: %b %b %h", write_response, read_response, data));
    model_int_len = 7;
    axil_write_read(ADDR_CTRL, 32'd1, ADDR_CTRL, write_response, data, read_response);
    check(write_response == OKAY && read_response == OKAY && data[0] == 1'b1,
          $sformatf("same-cycle write and read of CTRL: %b %b %h", write_response, read_response, data));
    model_enable = 1'b1;
    model_waiting = 1'b1;
    write_enable(1'b0);
    write_int_len(3);

    // Error bits clear by writing ones, counters follow the model
    reg_write(ADDR_ERROR, 32'h3F);
    expected_error = '0;
    check_registers();
    reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'h3F);
  endtask

  // ---------------------------------------------------------------------------
  // Flag mask moved across a frame start (DR-12)

  task automatic test_mask();
    need_set(SET_A);
    write_mask(0);
    write_int_len(3);
    write_enable(1'b1);

    // Write mask words without a commit, which must change nothing
    write_mask(1);

    // Two frames under mask 0, then commit mask 1 between frames
    push_frame(4, BEATS, 1'b1);
    push_frame(4);
    wait_source_idle();
    write_mask(1);
    write_command(CMD_MASK_COMMIT);
    write_command(CMD_MASK_COMMIT);
    model_mask_pending = 1'b1;
    wait_cycles(64);
    reg_expect(ADDR_STATUS, 32'd1 << ST_MASK_PENDING, 32'd1 << ST_MASK_PENDING);
    reg_write_expect(ADDR_MASK + 16'd12, 32'h0, 4'hF, SLVERR);
    reg_expect(ADDR_MASK + 16'd12, mask_words[1][3]);

    // The next frame start loads the mask
    push_frame(4);
    wait_frames(1);
    wait_status(ST_MASK_PENDING, 1'b0);

    // Back to mask 0 for the last frame of the next integration
    push_frame(5, BEATS, 1'b1);
    push_frame(4);
    wait_source_idle();
    write_mask(0);
    write_command(CMD_MASK_COMMIT);
    model_mask_pending = 1'b1;
    wait_cycles(16);
    push_frame(4);
    wait_frames(1);
    wait_status(ST_MASK_PENDING, 1'b0);
    finish_test();
  endtask

  // ---------------------------------------------------------------------------
  // Accumulator saturation (DR-15) and the correction clip

  // Integrate the saturation frame with a set until the model's case takes
  // one Stokes part of a pixel to -2^31. The model makes this the first frame
  // on which any accumulator saturates, so SATURATION must stay clear until it.
  task automatic negative_saturation(int set);
    logic [31:0] case_values [3];
    logic [127:0] model_image [PIXELS];
    logic [31:0] error;
    string letter = set_letter(set);
    string part_name;
    int length;
    int pixel;
    int part;
    int mismatches = 0;
    $readmemh($sformatf("tests/cases/saturation/case_%s.hex", letter), case_values);
    $readmemh($sformatf("tests/cases/saturation/image_%s.hex", letter), model_image);
    length = case_values[0];
    pixel = case_values[1];
    part = case_values[2];
    part_name = part == 1 ? "Q" : part == 2 ? "U" : "V";
    note($sformatf("set %s drives %s of pixel %0d to -2^31 on frame %0d", letter, part_name, pixel, length));
    check(model_image[pixel][32 * part +: 32] == 32'h8000_0000,
          $sformatf("model image of set %s holds %s = %h at pixel %0d", letter, part_name,
                    model_image[pixel][32 * part +: 32], pixel));
    watchdog_cycles = cycle + longint'(2 * length + 40) * frame_period + 200000;
    need_set(set);
    clear_errors();
    write_int_len(length);
    write_enable(1'b1);

    // Stop one frame short, where nothing may have saturated
    for (int position = 0; position < length - 1; position++) begin
      push_frame(3, BEATS, position == 0);
    end
    wait_source_idle(2 * length * frame_period + 20000);
    wait_cycles(4 * frame_period);
    reg_read(ADDR_ERROR, error);
    check(!expected_error[ERR_SATURATION], $sformatf("bench model saturates set %s before frame %0d", letter, length));
    check(!error[ERR_SATURATION], $sformatf("SATURATION set after %0d frames of set %s", length - 1, letter));

    // Saturate on the last frame and compare the clipped image with the model
    push_frame(3);
    wait_source_idle();
    for (int index = 0; index < PIXELS; index++) begin
      for (int field = 0; field < 4; field++) begin
        if (accumulator[index][field] != int'(model_image[index][32 * field +: 32])) begin
          mismatches++;
          if (mismatches <= 4) begin
            note($sformatf("pixel %0d part %0d: bench model %h, model %h", index, field,
                           accumulator[index][field], model_image[index][32 * field +: 32]));
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%0d values of the set %s image differ from the model", mismatches, letter));
    wait_images(8 * frame_period);
    reg_read(ADDR_ERROR, error);
    check(error[ERR_SATURATION], $sformatf("SATURATION clear after %0d frames of set %s", length, letter));
    check(error[ERR_CLIP] == 1'b0, $sformatf("CLIP set with set %s", letter));

    // SATURATION stays set through a clean integration until its own bit is written
    write_int_len(3);
    push_integrations(1, 3, 3);
    settle();
    reg_read(ADDR_ERROR, error);
    check(error[ERR_SATURATION], $sformatf("SATURATION lost behind a clean integration of set %s", letter));
    reg_write(ADDR_ERROR, 32'd1 << ERR_CLIP);
    reg_read(ADDR_ERROR, error);
    check(error[ERR_SATURATION], "SATURATION cleared by a write to CLIP");
    reg_write(ADDR_ERROR, 32'd1 << ERR_SATURATION);
    expected_error[ERR_SATURATION] = 1'b0;
    reg_read(ADDR_ERROR, error);
    check(!error[ERR_SATURATION], "SATURATION still set after writing 1 to it");
    finish_test();
  endtask

  task automatic test_saturation();
    int frames = 517;
    logic [31:0] error;
    void'($value$plusargs("saturation_frames=%d", frames));
    need_set(SET_C);
    write_int_len(frames);
    write_enable(1'b1);
    for (int position = 0; position < frames; position++) begin
      push_frame(3, BEATS, position == 0);
    end

    // Load the clip set while the long integration runs
    wait_frames(1);
    load_coefficients(SET_D);
    wait_source_idle(2 * frames * frame_period + 20000);
    wait_images(8 * frame_period);
    check(expected_error[ERR_SATURATION] == (frames >= 517), "bench model disagrees on saturation");
    reg_read(ADDR_ERROR, error);
    check(error[ERR_SATURATION] == (frames >= 517), $sformatf("SATURATION = %b after %0d frames", error[ERR_SATURATION], frames));
    check(error[ERR_CLIP] == 1'b0, "CLIP set with set c");

    // Swap to set d at the next integration, which clips on frame 3
    write_int_len(3);
    swap_pending();
    push_frame(3, BEATS, 1'b1);
    push_frame(0);
    push_frame(1);
    finish_test();
    check(expected_error[ERR_CLIP], "bench model expected no clip");

    // Reset the core at stepped delays behind frame 3. With set c the frame
    // never clips, so CLIP stays clear whatever the reset leaves in the
    // transforms.
    need_set(SET_C);
    clear_errors();
    for (int delay = 0; delay <= 720; delay += 20) begin
      push_frame(3);
      wait_source_idle();
      wait_cycles(delay);
      core_reset_now();
      wait_status(ST_CORE_RESET_BUSY, 1'b0);
      wait_cycles(200);
    end
    note("core resets behind frame 3 done");
    check_registers();

    // Negative saturation of U, Q and V
    negative_saturation(SET_E);
    negative_saturation(SET_F);
    negative_saturation(SET_G);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset during a stalled dump (DR-9), in mid-traffic and during a swap

  task automatic core_reset_now();
    write_command(CMD_CORE_RESET);
    model_core_reset();
  endtask

  // Stop the source at a beat boundary and drop its frames
  task automatic source_stop();
    source_hold = 1'b1;
    while (s_axis_tvalid) begin
      @(negedge core_clk);
    end
    job_queue.delete();
    source_abandon = 1'b1;
  endtask

  // An idle core reset holds s_axis_tready low for its 16 cycles of reset
  // plus 3, which close the idle image stream and release the port.
  localparam int CORE_RESET_TREADY_FALL = 5;
  localparam int CORE_RESET_TREADY_LOW = 19;

  task automatic test_core_reset();
    logic [31:0] status;
    logic [1:0] response;
    longint requested;
    longint first_start;
    int base_images = images_done;
    int base_frames;
    bit busy_before;
    bit busy_after;
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);
    clear_errors();
    push_integrations(2, 3, -1);

    // Hold beat 500 of the first image and reset the core behind it
    sink_stall_pixel = 500;
    sink_stall_length = 300;
    while (sink_stall_left == 0) begin
      wait_cycles(1);
    end
    source_stop();
    core_reset_now();
    aborts_expected = 1;
    read_status(status);
    check(status[ST_CORE_RESET_BUSY] && status[ST_DUMP_BUSY],
          $sformatf("STATUS %h during a core reset behind a stalled beat", status));
    check(!s_axis_tready, "s_axis_tready high during the core reset");
    reg_write_expect(ADDR_COEF + 16'd12, 32'hDEAD_BEEF, 4'hF, SLVERR);
    reg_write(ADDR_CMD, 32'd1 << CMD_CORE_RESET);
    write_int_len(4);

    // The next frame waits at the port until the core leaves reset. Its
    // sync would fall inside the reset, so it is dropped and the sync comes
    // with the frame after it.
    base_frames = frames_started;
    source_hold = 1'b0;
    push_plan(". S...");
    while (frames_started == base_frames) begin
      wait_cycles(1);
    end
    first_start = frame_start_cycle[base_frames];
    check(aborts_seen > 0 && aborts_expected == 0, "no abort beat after the held beat");
    note($sformatf("first beat taken %0d cycles after the abort beat", first_start - abort_cycle));
    check(first_start - abort_cycle >= 16 && first_start - abort_cycle <= 40,
          $sformatf("first beat %0d cycles after the abort beat, expected 16 to 40", first_start - abort_cycle));
    read_status(status);
    check(!status[ST_CORE_RESET_BUSY], "CORE_RESET_BUSY still set after the core reset");
    reg_expect(ADDR_CTRL, 32'd1, 32'h1);
    reg_expect(ADDR_INT_LEN, 32'd4, 32'hFFFF);
    settle();
    check(images_done == base_images + 1,
          $sformatf("%0d images after the core reset, expected 1", images_done - base_images));
    check_registers();
    write_int_len(3);

    // Core reset in mid-frame, with coefficient writes around it
    push_integrations(2, 3, -1);
    wait_frames(2);
    wait_cycles(20);
    source_stop();
    core_reset_now();
    requested = write_taken_cycle;
    base_frames = frames_started;
    source_hold = 1'b0;
    push_plan(". S..");
    read_status(status);
    busy_before = status[ST_CORE_RESET_BUSY];
    check(busy_before, "CORE_RESET_BUSY clear right after the command");
    do begin
      axil_write(ADDR_COEF, coef_lanes[SET_A][0], 4'hF, response);
      read_status(status);
      busy_after = status[ST_CORE_RESET_BUSY];
      if (!busy_before) begin
        check(response == OKAY, $sformatf("coefficient write after the core reset: response %b", response));
      end else if (busy_after) begin
        check(response == SLVERR, $sformatf("coefficient write during the core reset: response %b", response));
      end
      busy_before = busy_after;
    end while (busy_after || response != OKAY);
    wait_frames(1);
    first_start = frame_start_cycle[base_frames];
    note($sformatf("first beat taken %0d cycles after the core reset command", first_start - requested));
    check(first_start - requested >= 16 && first_start - requested <= 40,
          $sformatf("first beat %0d cycles after the core reset command, expected 16 to 40", first_start - requested));
    settle();

    // A core reset at each ctrl cycle of a swap handshake
    write_enable(1'b0);
    settle();
    for (int delay = 0; delay < 6; delay++) begin
      if (delay == 0) begin
        reg_write(ADDR_CMD, (32'd1 << CMD_SWAP) | (32'd1 << CMD_CORE_RESET));
      end else begin
        write_command(CMD_SWAP);
        repeat (delay - 1) next_ctrl_edge();
        write_command(CMD_CORE_RESET);
      end
      model_core_reset();
      requested = write_taken_cycle;
      wait_status(ST_CORE_RESET_BUSY, 1'b0);
      note($sformatf("tready fell %0d cycles after the command and rose %0d cycles later",
                     tready_fall_cycle - requested, tready_rise_cycle - tready_fall_cycle));
      check(tready_fall_cycle - requested == CORE_RESET_TREADY_FALL
            && tready_rise_cycle - tready_fall_cycle == CORE_RESET_TREADY_LOW,
            $sformatf("core reset: s_axis_tready low from %0d to %0d cycles after the command, expected %0d to %0d",
                      tready_fall_cycle - requested, tready_rise_cycle - requested, CORE_RESET_TREADY_FALL,
                      CORE_RESET_TREADY_FALL + CORE_RESET_TREADY_LOW));
      wait_status(ST_SWAP_PENDING, 1'b0);
      active_set = 1 - active_set;
      reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'h3F);
    end
    check_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Block reset: mid-traffic, with a core reset, and in each cycle of a
  // ctrl/core transfer (DR-5, DR-6)

  // Assert rst_n a given number of edges after a command is taken
  task automatic reset_during_command(int command, int delay);
    fork
      begin
        logic [1:0] response;
        axil_write(ADDR_CMD, 32'd1 << command, 4'hF, response);
      end
      begin
        while (!(ctrl_edge_now() && s_axil_awvalid && s_axil_awready)) begin
          @(posedge core_clk);
        end
        repeat (delay) @(posedge core_clk);
        reset_slice(2);
      end
    join
  endtask

  task automatic check_reset_values();
    reg_expect(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_INT_LEN, 32'd3);
    reg_expect(ADDR_STATUS, 32'd0);
    reg_expect(ADDR_ERROR, 32'd0);
    reg_expect(ADDR_FRAME_COUNT, 32'(expected_frames));
    reg_expect(ADDR_IMAGE_COUNT, 32'd0);
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    reg_expect(ADDR_BAD_FRAME_COUNT, 32'd0);
    reg_expect(ADDR_MASK, 32'd0);
  endtask

  task automatic test_reset();
    logic [31:0] status;
    write_int_len(3);
    write_enable(1'b1);

    // Block reset in mid-traffic with a dump stalled
    push_integrations(2, 3, -1);
    sink_stall_pixel = 200;
    sink_stall_length = 100;
    while (sink_stall_left == 0) begin
      wait_cycles(1);
    end
    wait_cycles(rand_range(1, 40));
    reset_slice(2);
    check_reset_values();
    wait_cycles(2 * frame_period);

    // Block reset while a core reset waits for a held beat
    write_int_len(3);
    write_enable(1'b1);
    push_integrations(1, 3, -1);
    sink_stall_pixel = 100;
    sink_stall_length = 100000;
    while (sink_stall_left == 0) begin
      wait_cycles(1);
    end
    source_stop();
    core_reset_now();
    wait_cycles(50);
    reg_expect(ADDR_STATUS, 32'd1 << ST_CORE_RESET_BUSY, 32'd1 << ST_CORE_RESET_BUSY);
    source_hold = 1'b0;
    reset_slice(2);
    sink_stall_left = 0;
    check_reset_values();

    // Block reset in each cycle of the swap and mask handshakes
    for (int delay = 0; delay < 12; delay++) begin
      reset_during_command(CMD_SWAP, delay);
      reg_expect(ADDR_STATUS, 32'd0);
      swap_idle();
    end
    for (int delay = 0; delay < 12; delay++) begin
      reset_during_command(CMD_MASK_COMMIT, delay);
      reg_expect(ADDR_STATUS, 32'd0);
    end

    // Block reset at each cycle of a core reset
    for (int delay = 0; delay < 28; delay++) begin
      reset_during_command(CMD_CORE_RESET, delay);
      reg_expect(ADDR_STATUS, 32'd0);
    end

    // The slice still makes a correct image
    write_mask(1);
    write_command(CMD_MASK_COMMIT);
    model_mask_pending = 1'b1;
    need_set(SET_A);
    write_int_len(3);
    write_enable(1'b1);
    push_integrations(1, 3, -1);
    finish_test();
    read_status(status);
    check(status[ST_MASK_PENDING] == 1'b0, "MASK_PENDING still set after frames");
  endtask

  // ---------------------------------------------------------------------------

  task automatic run_test(string name);
    watchdog_cycles = cycle + 400000;
    case (name)
      "workload": test_workload();
      "paced": test_paced();
      "gaps": test_gaps();
      "sync": test_sync();
      "tlast": test_tlast();
      "stall": test_stall();
      "coef": test_coef();
      "registers": test_registers();
      "mask": test_mask();
      "saturation": begin
        watchdog_cycles = cycle + 1400 * frame_period + 200000;
        test_saturation();
      end
      "core_reset": test_core_reset();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
