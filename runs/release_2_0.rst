Release 2.0
===========

Release 2.0 of the imaging slice is commit 93fb9d0: the derivative at L = 2, with the CLIP fix of ECO 1, its own
outline and floorplan (``runs/derivative_l2.rst``), and its hand-off views under the cell name ``efi_slice_l2``.
Its release run rebuilt everything from a clean clone of that commit into an empty build folder, with an empty
home folder, at the pinned thread counts (8 for Release 1.x, 7 for the derivative), and ran::

    git clone <repository> songlark-efi && cd songlark-efi     # build/ an empty folder
    make signoff SIGNOFF_FLAGS=--record                         # the three layouts from synthesis, the three
                                                                # sign-offs and the own checks on each layout
    make l2-grade-excerpts                                      # the grade's two reports of Release 2.0 into runs/
    signoff run signoff/efi_slice_l2.toml --release --out build/signoff/release_l2   # beside the hand-offs
    make handoff                                                # hand-off views of Release 1.1
    make handoff-check                                          # read back
    make handoff HANDOFF_RELEASE=2.0                            # hand-off views of Release 2.0
    make handoff-check HANDOFF_RELEASE=2.0                      # read back
    make handoff-port-slew HANDOFF_RELEASE=2.0                  # clock port slew against the driver outside

=========================================== ============ ===================================================
Step                                        Time         Result
=========================================== ============ ===================================================
``make signoff``                            133.6 min    SIGNOFF PASS for the three configurations, own
                                                         checks PASS on the three layouts (exit 0)
``make l2-grade-excerpts``                  under 1 s    both reports copied (exit 0)
release bars of ``efi_slice_l2``            28.3 min     SIGNOFF PASS, 29 groups (exit 0)
``make handoff`` (Release 1.1)              8.8 min      every view written (exit 0)
``make handoff-check`` (Release 1.1)        6.5 min      PASS, every message explained (exit 0)
``make handoff`` (Release 2.0)              7.9 min      every view written (exit 0)
``make handoff-check`` (Release 2.0)        7.7 min      PASS, every message explained (exit 0)
``make handoff-port-slew`` (Release 2.0)    3.0 min      table written (exit 0)
=========================================== ============ ===================================================

The release bars ran beside the hand-off steps, so the whole run took 167 minutes. Memory use of the whole
machine, sampled every 5 s, peaked at 32.9 GB of 48 while the layouts were built and a CI run of the same commit
built its own beside them, and at 28.8 GB after the CI run had ended (the release bars beside the views of
Release 1.1). The three final DEFs are byte for byte those of the Release 1.1 run (Release 1.0 and ECO 1) and of
the derivative at commit 1555b61, and so are those of the CI run. The record rewrote ``runs/signoff.csv`` with
the figures that it already held.

Result
------

The three releases are signed off. The sign-off runs gave::

    SIGNOFF PASS efi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release bars of Release 2.0, against the record that the run had just written::

    SIGNOFF PASS efi_slice_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on each layout. Lines of the log for Release 2.0::

    scan_shift: PASS (19264 flops shifted through 16 chains)
    clock_latency: SS     core_clk  18751     16     330.1     364.2    34.2
    clock_latency: SS     ctrl_clk    532      0     405.4     417.5    12.0
    clock_slew: func at SS: 20973 pins, worst 44.953869 ps at core_clk, 0 over
    clock_slew: PASS (188721 pin slews in 9 corners and modes within 45 ps)
    clock_trunk: PASS (205 trunk nets on M5 and M6 apart from via stacks)
    aged_timing: PASS (aged setup and hold and unaged hold met in every mode at SS and FF)
    slvt_share: PASS (SLVT 0.9% of 158441 cells, limit 25%)
    outline: PASS (1.995:1 die of 60140 um2, 63.0% at the start)

Figures
-------

============================================ ============================= =============================
Figure                                       Release 2.0 (efi_slice_l2)    Release 1.1 (efi_slice_eco1)
============================================ ============================= =============================
Frame period (bench workload)                512 cycles at L = 2           1,024 cycles at L = 1
Die, aspect, starting utilization            346.41 x 173.61 um, 1.995:1,  323.84 x 162.27 um, 1.996:1,
                                             63.0%; 60,140 um2 (60,700)    63.0%
Synthesized cells                            94,606                        62,744
Placed instances (fill and taps included)    158,441                       108,711
Setup, every mode at SS and FF               +9.3 ps (func at SS)          +14.0 ps (func at SS)
Hold, every mode at SS and FF                +12.9 ps (FF)                 +8.9 ps (FF)
Aged setup / hold, unaged hold (own)         +13.3 / +13.5 ps, +13.5 ps    +12.5 / +9.4 ps, +10.4 ps
core_clk insertion / skew at SS              364.2 / 34.2 ps               373.1 / 47.7 ps
ctrl_clk insertion / skew at SS              417.5 / 12.0 ps               424.3 / 19.4 ps
Worst clock slew (the clock port, SS)        44.953869 ps                  44.937992 ps
Trunk                                        205 of 205 nets on M5 and M6  124 of 124 nets
IR drop, VDD / VSS                           1.74% / 1.80%                 1.76% / 1.68%
Power (bench workload, TT)                   225.8 mW                      191.8 mW
Mutants                                      29 of 30, 19 of 20            28 of 30, 18 of 20
Coverage, lines / branches                   98.8% / 96.2%                 99.0% / 96.7%
rtl compare points left to random cycles     2,663 of 60,370               401 of 45,958
SLVT share                                   0.9%                          0%
Router and DRC violations                    0, 0                          0, 0
============================================ ============================= =============================

The Release 1.1 column is from this run too, and equals the figures of its own release run except the clock
slew, which the timing sessions now write unrounded (44.9 ps there), and the rtl compare points, which were 401
there as well. Release 1.0 gave the same figures as Release 1.1 apart from 387 compare points, 62,204 synthesized cells,
108,709 instances and 96.6% branch coverage.

Grade reports
-------------

``runs/grade_l2_aged_timing.txt`` and ``runs/grade_l2_clock_trunk.txt`` are the reports of this run on the
final layout of Release 2.0. The aged setup is at least 13.3 ps (func at SS), aged hold 13.5 ps and unaged hold
13.5 ps (FF). The trunk report now also gives the worst clock pin slew of each mode and corner unrounded, and
what the port's slew rests on::

    SS      func       44.953869     45    0.046131  core_clk                                  port
    core_clk
      driver cell           BUFx2_ASAP7_75t_R
      port load             5.000000 fF (limits 5.0 fF)
      port wire             0.018 um on M2, 0.147 um on M3, 0.099 um on M4, 0.396 um on M5, 0.660 um in all
      wire capacitance      0.082660 fF
      load pin              clock_pin_buffer63807/A (HB1xp67_ASAP7_75t_L)
      pin capacitance       0.309641 fF
      total load            5.392301 fF
      port slew             44.953869 ps (rise 44.953869, fall 34.859444)
      limit and margin      45 ps, 0.046131 ps

The section fails on a missing figure, and was seen to: with the port rows removed from a copy of a session's
``clock_ports.tsv`` it ended ``clock_trunk: FAIL (1 faults)`` with ``core_clk has no load figures``, and with the
wire capacitance blanked with ``core_clk lacks wire_ff``.

Clock port and the driver outside
---------------------------------

``make handoff-port-slew`` timed the hand-off netlist at SS with the 5 fF outside load of the limits, once with
the hand-off SPEF and once with the sign-off's own parasitics of this run (``check/port_slew.tsv``)::

    parasitics              driver              wire_ff   slew_ps
    efi_slice_l2_SS.spef    BUFx2_ASAP7_75t_R   0.095079  45.041283
    efi_slice_l2_SS.spef    BUFx3_ASAP7_75t_R   0.095079  32.194530
    efi_slice_l2_SS.spef    BUFx4_ASAP7_75t_R   0.095079  29.587215
    efi_slice_l2_SS.spef    BUFx2_ASAP7_75t_L   0.095079  36.505627
    SS.spef                 BUFx2_ASAP7_75t_R   0.082660  44.954971
    SS.spef                 BUFx3_ASAP7_75t_R   0.082660  32.149406
    SS.spef                 BUFx4_ASAP7_75t_R   0.082660  29.543409
    SS.spef                 BUFx2_ASAP7_75t_L   0.082660  36.433926

The layout tool's extraction of the hand-off SPEF gives the port wire 15% more capacitance than the sign-off's
extraction, and with the limits' driver that puts the port 0.04 ps over its limit at SS. The sign-off passes,
because its own check of clock slew is made at TT (23.5 ps at the worst sink), and the own check, at every
corner, reads 44.953869 ps. The integration notes ask for ``BUFx3_ASAP7_75t_R`` or stronger at the port. The
message of commit 93fb9d0 quotes 44.845642 ps and 0.067 fF for the sign-off's parasitics: those came from an
older sign-off folder of the first-pass layout, and this run's figures above replace them.

Hand-off views
--------------

``make handoff HANDOFF_RELEASE=2.0`` wrote the views into ``build/efi_slice_l2/handoff`` under the cell name
``efi_slice_l2``, and ``source.txt`` reads ``release 2.0``, ``cell efi_slice_l2`` and ``commit 93fb9d0``. The
timing views, abstract and pin order equal, byte for byte, those that the same target had written before from the
local build of the same layout. The read-back gave::

    handoff-check: 18 views name the cell efi_slice_l2
    handoff-check: efi_slice_l2.def is the signed-off build/efi_slice_l2/final/efi_slice.def under the cell name efi_slice_l2
    handoff-check: efi_slice_l2.v is the signed-off build/efi_slice_l2/final/efi_slice.v under the cell name efi_slice_l2
    handoff-check: gds_readback.log: gds_readback: PASS (top efi_slice_l2, die 346.41 x 173.61 um, 682154 placements of 113 masters, every layer in the layer map)
    handoff-check: PASS (every view read back, every message explained)

and for Release 1.1::

    handoff-check: 18 views name the cell efi_slice
    handoff-check: gds_readback.log: gds_readback: PASS (top efi_slice, die 323.838 x 162.27 um, 560322 placements of 105 masters, every layer in the layer map)
    handoff-check: PASS (every view read back, every message explained)

The database session of the read-back, which compares the routed database with the handed-over DEF, was seen to
fail on a DEF whose component count was lowered by one (``the database holds 682154 instances, the DEF 682153
components``), run by hand on the local build.

The timing view in its wrapper and flat timing of the netlist agree within 5.7 ps on the stream ports and
``sync_in``. The AXI4-Lite pins read about 35 ps worse at SS and 18 ps worse at FF in the view, for the reason
that the integration notes give for Release 1.1 (38 and 19 ps there).

GDS read-back on a bad input
----------------------------

After the run the clone was brought forward to commit 31981db, which adds only ``make gds-readback-bad-input``
and its script, and that target ran on both hand-off GDS files. It writes a copy without one
``fakeram_256x64`` placement and fails unless the read-back fails on it. Neither layout was rebuilt::

    gds_drop_macro: removing one of 8 fakeram_256x64 placements, at m0 272960,689952
    gds_readback: fault: master fakeram_256x64 is placed 8 times in the DEF and 7 in the GDS
    gds_readback: FAIL (1 faults)

The Release 1.1 copy failed the same way. ``tests/unit/gds_readback`` covers the other bad inputs in CI (wrong
top name, a second top cell, a wrong die box, a layer outside the map, a master not in the DEF, an unreadable
GDS), and ``tests/unit/handoff_check`` those of the name and copy checks.

CI
--

A clean clone of commit 93fb9d0 passed ``.ci/run`` with an empty home folder in 1,821 s (30.4 min), started
beside the release run's layout builds. Its three final DEFs were byte for byte those of the release run, the
two layouts ended 55 s apart, and the four-state bench gave 12 of 12 at L = 1 and at L = 2. The commits after
93fb9d0 change documents, run records, ``tools/README.rst`` and the bad-input target. A clean clone of commit
ba300a4, the last of them that touches more than the README, passed ``.ci/run`` in 1,688 s (28.1 min) on an
otherwise idle machine, with the same three final DEFs, the layouts ending 11 s apart and the four-state bench
at 12 of 12 for both sizes.

Items still in the pending list
-------------------------------

None. ``signoff/pending`` is empty for the three configurations.

What was not run or not judged
------------------------------

- The sign-off DRC read 126 of the derivative's 630 windows, in both runs of it, and 113 of the 561 of Release
  1.x, and the 114,543 markers of the derivative in 15 rules that stock blocks break too are not judged. The
  macros are black boxes taken as their LEF pins and empty cells in every GDS.
- The rtl check leaves 2,663 of the derivative's 60,370 compare points to 20,000 random cycles. ``make
  l2-equiv`` proves the whole final netlist equal to its RTL with scan held off, in CI.
- The macros have a single timing view, used at every corner.
- The GDS read-back checks the top cell, die, masters and their counts, and layers. It compares no shapes or
  nets, and the hand-off's DEF and netlist are compared with the signed-off files by the hand-off judge.
- The drop share left to the chip (0.26% on VDD, 0.20% on VSS) is stated in the integration notes. No chip
  grid was modelled.
