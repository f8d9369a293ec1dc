First whole sign-off run
========================

The sign-off command was run whole (``signoff run signoff/efi_slice.toml -j 6``, 30 minutes) on the first
layout that the clean flow took to GDS, at commit e02aef1 with the RTL before the last timing changes. Every mode
(``func``, ``shift``, ``capture``) was timed at SS and FF, with TT for power and drop. The run ended::

    SIGNOFF FAIL efi_slice (not signed off): 23 passed; failed: structure, crossings, slack, electrical,
    goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, size, design, placement, equiv, rtl, grid, lvs, parasitics, corners, coverage, bench, macros,
routing, power (186 mW on the workload), gatesim, ir (with the bump-pad feeds), exceptions, constrained,
clocks, sdc, drc and mutants. The failures were::

    fail unread_input: 4 unread inputs not listed under [[allow]]: s_axil_araddr[0], s_axil_araddr[1], ...
    fail reset/rst_n: rst_n to u_axil_regs.ar_held: stage 1 of 2 (u_axil_regs.ar_held) must feed one
         flip-flop of its own clock and nothing else
    fail slew/func/SS: 651 pins over; worst u_axil_regs.g_mask[0].u_gate.u_icg/SE 0.2739 ns
    fail setup/func/SS: -0.06402 ns, u_correction.g_lane[0].common[3][1] to ...result[2][0]; 2297 endpoints
    fail hold/shift/FF: -0.012517 ns, u_axil_regs.g_coef[3].lane[0] to u_correction.mem_wdata[107]/SI
    fail bench_frame_cycles: 1024 (at most 512)

What followed
-------------

The setup miss was answered in the RTL (image output staging, butterfly without negation, one more correction
stage) and in synthesis, which had relaxed the whole clock on a core-to-ctrl path that the layout times with
256 ps to spare. The scan_en slew and the test-mode hold misses were answered in the layout flow
(``runs/layout_round2.rst``). After both, the flow's layout read -0.13 ps of setup on one endpoint at SS in a
sign-off slack run, and the electrical group passed. The unread address bits, the reset crossing of the AXI4-Lite
port enable and the throughput goal stay open in ``signoff/pending``. No whole run has been made on the later
layout yet.
