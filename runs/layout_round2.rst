Second routed layout
====================

The slice was taken from synthesis to GDS at ``LANES`` = 1 with ``make flow BUILD=build/layout2 THREADS=6``, on
the RTL of commit ``ed5fa6e``. The first column of the table is the flow as committed on that RTL, the second
the flow with the changes below. Each run takes 4 to 5 minutes. Clock figures are those of the own checks
(``clock_latency``, ``clock_slew`` and ``clock_trunk`` on the final DEF), and slack is the sign-off command's
(``--only slack,electrical``).

Clock entry
-----------

Placement had put ``clock_reset`` 139 um north of the clock pin, in the middle of the die, so the divider was
clocked through three repeaters, and ctrl_clk reached its flops at 478 ps at SS::

    clock_latency: SS     u_clock_reset.divider$_SDFF_PP0_/CLK generates a clock, arrival 151.9 ps
    clock_latency: SS     ctrl_clk    532      0     456.7     477.9    21.3

Placement now holds the divider, its buffer and the clock mux in an exclusive fence 2 um east of the pin, and
lifts it after legalization. The clock tree stage then ties the divider's clock pin straight to the net of the
pin driver, 6.4 um away. A first try fenced all of ``clock_reset``, which pulled ``core_rst`` to the edge and
cost 300 ps of setup on the reset fan-out at placement, so the rest of the unit stays free.

The port's slew is set by the specification's driver and load. ``BUFx2_ASAP7_75t_R`` reaches 45 ps at 5.57 fF
at SS, so 0.57 fF is left for the pin buffer, the via stack and the 0.8 um of wire from the die edge to the first
row. The pin buffer is now ``HB1xp67`` (0.31 fF, the least input of the kit's buffers), fixed in the first row
over the pin, and a ``BUFx4`` beside it drives the root and the divider. The extra stage adds about 20 ps of core
insertion. The port still reads 45.2 ps::

    clock_slew:       45.2 ps  core_clk (port)
    clock_slew:       45.2 ps  clock_pin_buffer42930/A (HB1xp67_ASAP7_75t_L)

The branch nets before a few leaves read 45.3 ps after routing on the earlier layout, and the builder's slew aim
went from 41 to 38 ps. No tree pin beyond the port is over 45 ps now.

The clock pin was 48 nm wide, which M5's width table (0.024, 0.12 um and up) does not allow. It is 24 nm wide
now, and both router markers are gone.

scan_en tree
------------

Every mode holds ``scan_en`` constant, and the parasitics of a net under case analysis are neither estimated
nor extracted. The repair with the port free therefore saw the tree without wires. On the committed flow the
leaf that drives the clock-gate SE pins read 34 ps in the flow and 193 ps in sign-off, where its net carries
47 fF. With the port free and the wires estimated, the flow reads 521 ps there too. Placement also took 242 of the
611 tree buffers out, because they drive a constant.

The tree is now kept (``set_dont_touch``) from the start of placement. At the end of placement, before the clock
tree and on the global routes, it is released, repaired with the port free after its wires are estimated again,
10% under the 75 ps limit, and kept again. The tree holds 1,593 buffers after placement and 1,599 after routing.

Test modes
----------

The flow timed func alone, so hold in shift and capture was never repaired. In those modes the ctrl flops are
clocked from core_clk through the clock mux, about 100 ps before their func arrival, and scan links from
``u_axil_regs`` into ``u_ingest`` and ``u_correction`` missed hold by up to 12.5 ps at FF. The stages behind the
tree now read ``shift.sdc`` and ``capture.sdc`` as modes of their own, with a scene at each corner, and hold repair
covers all six scenes. Setup in func was not affected.

Two more faults showed up on the way:

- Setup repair at placement takes out port buffers that it finds useless (21 of them), and sign-off failed
  ``port_buffers`` on ``m_axis_tready``. Placement now buffers each bare port again and keeps those buffers.
  Keeping every port buffer from the start cost 60 ps of setup on the stream ports, because they could no longer
  be sized.
- The flow's own clock report read the test modes' derated arrivals and put the ctrl flops under core_clk, which
  gave up to 60 ps more core insertion than the own check. It now takes the derates off in every mode and counts
  a sink under the generated clock that reaches it.

Results
-------

==============================  ======================  ======================
Figure                          Committed flow          This flow
==============================  ======================  ======================
core_clk insertion, SS (ps)     348.0                   374.3
core_clk skew, SS (ps)          31.6                    30.0
ctrl_clk insertion, SS (ps)     477.9                   447.2
Worst clock tree slew, SS (ps)  47.1 (port)             45.2 (port)
Router markers                  2                       0
Setup WNS, func SS (ps)         -64.0 (RTL before ``ed5fa6e``)            -0.1 (1 endpoint)
Hold WNS, every mode (ps)       -12.5 (shift, FF)       11.3
scan_en pins over 75 ps         651                     0
Trunk nets off M5 and M6        13 of 136               7 of 138
Cells (final, no fill)          108,160                 107,340
==============================  ======================  ======================

Setup, hold and the ``scan_en`` count in the first column are the sign-off figures of the layout in the routing
record, built by the same flow on the RTL before ``ed5fa6e``. On this RTL the committed flow read +0.7 ps of setup
in its own final timing. In the second column every slack and electrical item of sign-off passes but one::

    fail setup/func/SS: -0.000127 ns (at least 0), s_axis_tvalid to u_ingest.port_pos[5]$_SDFFE_PP0P_/D;
        1 of 31206 endpoints miss, by 0.000127 ns in all

The routed repair read +23.7 ps before its edits and -8.0 ps after them on this layout.

What is open
------------

- The clock port reads 45.2 ps at SS against 45 ps. The rest of its load is wire that the die margin needs.
  A smaller core margin or an inverting pin cell of less input (``INVxp33``, 0.27 fF) with a second inverter
  would gain about 0.3 ps each, which is no margin either.
- Seven trunk nets still carry wire off M5 and M6. Four are jogs of 1.2 to 1.3 um at buffer pins, just over the
  1 um that the check counts as a via stack. Three are real detours: 12.4 um on M7 (``clknet_0__016549_``),
  6.6 um on M7 and 4.3 um on M4, on nets below clock gates. On other layouts of this round up to 45 um of a root
  net ran on M7. The global routes were not read, so it is not known whether the router's clock layer range
  lets these through or the detailed router leaves the guides.
- The outline is 1.79:1 against about 2:1, so ``make flow`` still stops at ``check-floorplan``.
- The routed repair's first timing reads 20 to 30 ps better setup than its final timing, as in the routing
  record, and the cause is still not known.

What was not checked
--------------------

Only the slack and electrical groups of the sign-off command and the three clock checks were run on these
layouts. DRC, LVS, equivalence, gate simulation, power and IR drop were not.

Clean-clone CI run
------------------

``.ci/run`` was run on a fresh clone of commit 191da02 with an empty home folder. Every step passed in about 16
minutes. The flow's own figures were::

    place: cells 90839
    place: utilization 67.6%
    place: wns_ps 12.2
    eco: slow wns_ps 23.7 tns_ps 0.0 hold_ps 1.3 hold_tns_ps 0.0      (before the routed repair)
    eco: slow wns_ps -8.0 tns_ps -55.6 hold_ps 26.7 hold_tns_ps 0.0    (after it)
    check_flow: open  setup in func at SS: -8.0 ps (pending)
    check_flow: PASS (1 items open on the pending list)

The routed repair again lost setup (+23.7 to -8.0 ps), as on run 4. Its cause is not found, and the pending row
stands until it is. The pictures ``doc/figures/efi_slice_placed.png`` and ``efi_slice_routed.png`` come from
this run.
