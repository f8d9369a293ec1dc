Release 2.2: crossing, reset bound and trunk rule
=================================================

Four faults were found in Release 2.2 after its layout: its RTL answered a COEF
write at the end of a core reset differently from its layout, no constraint
bounded the path from ``rst_n`` to the handshake outputs, the own trunk check
left out clock nets that feed clock gates, and CI ran sign-off's function groups
only on Release 1.0. This record gives the runs that mended them. Every layout
run is ``make l2s-flow`` at 7 threads; the figures of routed layouts are the own
checks'.

Core-to-ctrl crossing
---------------------

ctrl_clk is the output of the divider register on core_clk, so in a simulation
without delays a ctrl register takes a core register's value from after a shared
edge, where the layout takes it from before the edge. The register file now
reads the core state from ``ctrl_view``, core registers that load only on the
core edges at which ctrl_clk falls (specification, section Core state read by
the registers). The bench run ``core_reset,crossing`` sweeps a STATUS read, a
COEF write and a second CMD.CORE_RESET over every core cycle from 8 before to
2 after the end of a core reset:

.. list-table::
   :header-rows: 1

   * - Source
     - SLVERR, BUSY = 1, second reset ignored
     - OKAY, BUSY = 0, new reset started
   * - copies (two- and four-state)
     - offsets -8 to -3
     - -2 to +2
   * - before the copies (two-state)
     - -8 to -5 (offset -4 answered OKAY and not written)
     - -4 to +2

On the source before the copies the run fails at offset -4 (two pixels of the
written pair wrong in the image); with the copies it passes in the two-state and
the four-state simulator. Two scratch changes of the mended RTL, STATUS one ctrl
cycle late and a second CMD.CORE_RESET not blocked while busy, made the run's
STATUS and reset checks fail, so each of its three checks was seen to fail.

Synthesis still warns that the divider clocks a block that reads registers of
the same edge, with the copies in place and with the ctrl
synchronizer's release tied off as well: it cannot tell that the copies load
only on the edges at which ctrl_clk falls. The timed bench below is the evidence
that the layout agrees with the RTL.

Timed bench
~~~~~~~~~~~

``make l2s-sdf-bench`` runs bench tests on the routed netlist with the layout's
delays in SDF, with every cell of the netlist annotated (160,319 cells, every
cell delay and timing check; 5 of 341,563 wire delays into output ports left
unapplied by the simulator, at most 8.1 ps each). On the final layout (DEF
b0b24040) the run ``core_reset,crossing`` and the run ``registers`` passed at SS
and at FF (at FF up to 7.7 ps of wire delay left unapplied). At both corners
the crossing sweep switched from SLVERR to OKAY between offsets -3 and -2, as at
RTL. A first run on the layout before the routed ECO (DEF
92a1de36) passed at SS too. The bench's reset check waits one core cycle
after ``rst_n`` there (``+reset_close_ns=0.714``), the bound of the constraints,
since the layout's handshake outputs fall up to 455 ps after ``rst_n``.

Reset to the handshake outputs
------------------------------

The outputs fall through the asynchronous set of each reset synchronizer's
second stage, an arc that the timer leaves out unless
``sta_preset_clear_arcs_enabled`` is set. On the layout of commit 0d486f7 the
timer found no path from ``rst_n`` to the outputs by default. With the arcs
enabled the outputs fell 435 to 495 ps after ``rst_n``, and the registers and
clock gates behind the port enables were timed as single-cycle paths from
``rst_n`` (-387 ps at ``image_out``, -195 ps at the mask gates).
``constraints/reset_outputs.sdc`` enables the arcs, bounds the outputs to one
core cycle after ``rst_n``, pin to pin, and the registers and gates behind the
enables to one ctrl_clk period. On the release layout:

=================== ============== ==============
Output              SS (ps)        FF (ps)
=================== ============== ==============
``s_axis_tready``   415.0          231.4
``m_axis_tvalid``   454.9          252.6
``s_axil_awready``  367.7          197.5
``s_axil_wready``   408.8          218.1
``s_axil_arready``  408.7          218.1
``s_axil_bvalid``   416.2          222.8
``s_axil_rvalid``   386.3          207.7
=================== ============== ==============

These are timer figures from ``rst_n`` at its pin to each output at its pin.
Releases 1.0 to 2.1 keep no such bound (README, known weaknesses).

Trunk rule and tree
-------------------

The own trunk check now takes every clock net that drives no register or macro
clock pin as trunk, as the flow's own rule does. On the layout of 0d486f7 it
found 205 trunk nets instead of 188, and 7 of them off M5 and M6 instead of 4:
two taps that feed a macro gate (23.8 and 21.4 um on M7), the shared copy of one
(48.3 um on M7), besides the four known ones. The flow now rules the taps above
the macro gates and the split gate roots as trunk once the gates are in
(``cts_gate_taps_trunk``).

The copies changed the tree. The builder drove up to 40 sinks from each leaf
(761 buffers against 1,697), with these results:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk insertion / skew at SS
     - Outcome
   * - 1
     - copies, reset bound, taps ruled as trunk
     - 380.1 / 47.1 ps
     - trunk 210 of 210, but insertion over 380 ps and one trunk pin at 51.6 ps
       (a 95 um net with one load)
   * - 2
     - the same place without the reset bound (tree stage only)
     - 791 buffers, leaves of up to 40
     - the netlist, not the constraints, changed the tree
   * - 3
     - leaves of at most 14 (tree stage only)
     - 361.0 / 18.8 ps at the tree stage
     - about 6 ps over Release 2.2's first tree
   * - 4
     - leaves of at most 20, no root delay buffer
     - 356.2 / 42.1 ps
     - mean arrival 13.1 ps early at SS
   * - 5
     - leaves of at most 16, no root delay buffer
     - 368.5 / 39.5 ps
     - kept: slew 44.90 ps at the port, mean +1.1 / -0.3 / -1.4 ps against
       Release 2.0

The kept layout then missed two sign-off items. Its tree-stage repair had
rebuilt the first gates of ``m_axis_tready``, so the port met logic with no
buffer (sign-off ``electrical``), and sign-off read setup +1.9 ps at SS against
the +5 ps goal, on the path from ``m_axis_tready`` into ``image_out``, whose
capture flops the tree clocks about 15 ps before the mean; the flow read
+14.0 ps. The routed repair now buffers every bare input ahead of its timing
repair, and its last step takes the logic of every path under 22 ps of the
flow's slack to SLVT cells of the same footprint, with no new wires:

.. list-table::
   :header-rows: 1

   * - Routed repair
     - Flow, setup at SS
     - Sign-off, setup at SS
   * - repair to 14 ps, no port buffer
     - +14.0 ps
     - +1.9 ps (and ``m_axis_tready`` bare)
   * - repair to 24 ps, port buffer
     - +6.4 ps
     - -9.1 ps
   * - repair to 14 ps, port buffer, SLVT logic under 22 ps (299 cells), kept
     - +18.7 ps
     - +15.9 ps

Reading the SLVT views in every stage instead was tried once: the whole flow
then changed from the floorplan on, and the tree read 389.5 ps of insertion.
The views are now read from the routed repair on, so the stages before it are
byte for byte those of the kept layout (route DEF 13edb352).

The final layout of commit 1e59037 (DEF b0b24040) gave SIGNOFF PASS with 28
groups (``--record``, excerpt in ``runs/signoff_l2_spare_crossing.txt``): setup +15.9 ps and hold +12.4 ps, 181.2 mW, drop 0.87%
on VDD and 0.93% on VSS, 160,461 instances, mutants 28 of 30 and 19 of 20,
coverage 98.8% of lines and 96.3% of branches. Its own checks all pass but
``clock_trunk``:

================================ ===========================================
Check                            Result
================================ ===========================================
``clock_latency``                core_clk 368.5 / 39.5 ps, ctrl_clk 402.3 ps at SS
``clock_slew``                   44.900452 ps at the clock port, SS
``clock_trunk``                  235 of 238 trunk nets on M5 and M6; FAIL
``aged_timing``                  setup +26.6 ps, hold +12.2 ps, unaged hold +13.9 ps
``dropin``                       mean core_clk +1.1 / -0.3 / -1.4 ps at SS / TT / FF
``spares``                       124 clusters, 158,607 design cells within 10 um
``slvt_share``                   1.8%
the other five                   pass (``scan_shift``, ``reset_unknowns``, ``unaged_hold``, ``outline``, ``bump_sources``)
================================ ===========================================

The trunk's three strays are the shared copy of one tree net and that net,
which the ordinary router routes after the routed sharing (up to 14.1 um on
M7), and 4.6 um on M3 of one more; they stay in ``signoff/pending``. The
hand-off of Release 2.2 and its read-back passed on this layout, and the
four-state bench passed 12 of 12. The metal trial (``make l2s-metal-trial``) set revision 0x01 with 0 cells
added, removed, resized or moved and 1 net rerouted, and passed sign-off's
``frozen`` check, 7 of 7.

CI
--

``make l2s-function`` runs sign-off's lock, design, bench, mutant and coverage
groups on ``signoff/efi_slice_l2_spare.toml`` in CI, in 3.8 minutes (25 CPU
minutes) on the machine, in place of ``make l2s-bench``. Sign-off's design check
allows twelve bench runs, so the crossing test runs after ``core_reset`` in one
run.
