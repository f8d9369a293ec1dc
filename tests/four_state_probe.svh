// Unknown clip probe

  // Bound the clip of each pair from its samples alone
  // A pair whose |xr| + |xi| + |yr| + |yi| is S can reach at most (128 S + 32) / 64 in any component, whatever the
  // coefficients hold. Where that stays within 32767, an unknown clip flag can only be 0 in silicon.
  localparam longint CLIP_LIMIT = 32767;

  longint probe_bound [8];
  bit probe_samples_unknown [8];
  longint probe_unknown_cycles = 0;
  longint probe_unknown_samples = 0;
  longint probe_reachable = 0;
  longint probe_largest = 0;
  int probe_lines = 0;

  function automatic longint probe_magnitude(logic [15:0] value);
    return $signed(value) < 0 ? -longint'($signed(value)) : longint'($signed(value));
  endfunction

  initial begin : clip_probe
    longint bound;
    longint sum;
    longint entered;
    bit unknown;
    forever begin
      @(posedge core_clk);
      #(period_ns / 100.0);

      // Record the pair entering the correction
      bound = 0;
      unknown = 1'b0;
      for (int lane = 0; lane < dut.LANES; lane++) begin
        if ($isunknown({dut.u_correction.x_re[lane], dut.u_correction.x_im[lane], dut.u_correction.y_re[lane],
                        dut.u_correction.y_im[lane]})) begin
          unknown = 1'b1;
        end else begin
          sum = probe_magnitude(dut.u_correction.x_re[lane]) + probe_magnitude(dut.u_correction.x_im[lane])
              + probe_magnitude(dut.u_correction.y_re[lane]) + probe_magnitude(dut.u_correction.y_im[lane]);
          bound = (128 * sum + 32) / 64 > bound ? (128 * sum + 32) / 64 : bound;
        end
      end
      probe_bound[cycle % 8] = dut.u_correction.in_valid ? bound : 0;
      probe_samples_unknown[cycle % 8] = dut.u_correction.in_valid && unknown;

      // Judge an unknown clip against the pair that entered 5 cycles before
      if (dut.u_correction.step_valid[5] && $isunknown(dut.u_correction.lane_clip)) begin
        entered = (cycle - 5) % 8;
        probe_unknown_cycles++;
        probe_largest = probe_bound[entered] > probe_largest ? probe_bound[entered] : probe_largest;
        if (probe_samples_unknown[entered]) begin
          probe_unknown_samples++;
        end
        if (probe_bound[entered] > CLIP_LIMIT) begin
          probe_reachable++;
        end
        if (probe_lines < 3 || (probe_bound[entered] > CLIP_LIMIT && probe_reachable <= 3)) begin
          probe_lines++;
          $display("XPROBE cycle %0d: clip unknown at pair %0d, active set %0d, reachable |component| %0d",
                   cycle, dut.u_correction.step_index[5], dut.u_correction.active_set, probe_bound[entered]);
        end
      end
    end
  end

  // Report each spell of an unknown CLIP bit
  initial begin : clip_flag_probe
    forever begin
      @(posedge core_clk);
      #(period_ns / 100.0);
      if (rst_n && cycle > 3 && $isunknown(dut.u_frame_control.err_flags[3])) begin
        $display("XFLAG cycle %0d: CLIP unknown", cycle);
        wait (!$isunknown(dut.u_frame_control.err_flags[3]));
        $display("XFLAG cycle %0d: CLIP known again (%b)", cycle, dut.u_frame_control.err_flags[3]);
      end
    end
  end

  // Report frames taken while the active set was never written
  initial begin : unwritten_set_probe
    int seen = 0;
    forever begin
      @(negedge core_clk);
      if (seen > frames_started) begin
        seen = frames_started;
      end
      while (seen < frames_started) begin
        seen++;
        if (set_content[active_set] == UNKNOWN) begin
          $display("XFRAME cycle %0d: frame taken with set %0d never written (enable %b)",
                   frame_start_cycle[seen - 1], active_set, model_enable);
        end
      end
    end
  end

  final begin
    $display("XSUMMARY %0d cycles with the clip unknown, %0d of them with unknown samples, %0d where a clip was reachable, largest reachable |component| %0d",
             probe_unknown_cycles, probe_unknown_samples, probe_reachable, probe_largest);
  end
