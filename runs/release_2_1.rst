Release 2.1
===========

Release 2.1 of the imaging slice is commit ba6dd8f: the derivative at L = 2 of
Release 2.0 with its static drop and power brought down, on Release 2.0's
floorplan, with its hand-off views under the cell name ``efi_slice_l2_r1``. The
causes and the layouts that led to it are in ``runs/recovery_l2.rst``. Its
release run rebuilt everything from a clean clone of that commit into an empty
build folder, with an empty home folder, at the pinned thread counts (8 for
Release 1.x, 7 for the derivative and its revision), and ran::

    git clone <repository> songlark-efi && cd songlark-efi     # build/ an empty folder
    make signoff SIGNOFF_FLAGS=--record                         # the four layouts from synthesis, the four
                                                                # sign-offs, the own checks on each layout and
                                                                # Release 2.0's equivalence proof
    make handoff HANDOFF_RELEASE=2.1                            # beside make signoff, once the layouts stood
    make handoff-check HANDOFF_RELEASE=2.1
    make handoff-port-slew HANDOFF_RELEASE=2.1
    make gds-readback-bad-input HANDOFF_RELEASE=2.1
    signoff run signoff/efi_slice_l2_power.toml --only power -D window=steady --out build/signoff/steady_l2_power
    signoff run signoff/efi_slice_l2_power.toml --release --out build/signoff/release_l2_power
    make l2p-grade-reports                                      # beside the release bars
    make l2p-grade-excerpts

=========================================== ============ ===================================================
Step                                        Time         Result
=========================================== ============ ===================================================
``make signoff``                            160.8 min    SIGNOFF PASS for the four configurations, own
                                                         checks PASS on the four layouts, Release 2.0's
                                                         equivalence proof PASS (exit status not kept; the
                                                         log ends on the last own check's PASS)
``make handoff`` (Release 2.1)              13.4 min     every view written (exit 0)
``make handoff-check`` (Release 2.1)        6.6 min      PASS, every message explained (exit 0)
``make handoff-port-slew`` (Release 2.1)    1.2 min      table written (exit 0)
``make gds-readback-bad-input``             18 s         the read-back failed on the GDS without a macro,
                                                         as it must (exit 0)
power check over the steady window          8.3 min      183.9 mW (exit 0)
release bars of ``efi_slice_l2_power``      23.8 min     SIGNOFF PASS, 29 groups (exit 0)
``make l2p-grade-reports``, ``-excerpts``   12.6 min     both reports written and copied (exit 0)
=========================================== ============ ===================================================

The script that ran the steps was stopped once ``make signoff`` stood at its
first sign-off, and the steps after it were started from the same clone by
hand, so the exit status of ``make signoff`` was not kept; its log holds the
four SIGNOFF PASS lines, the four "own checks PASS" lines and the proof's PASS,
and no error. The hand-off steps and the steady-window check ran beside
``make signoff``, once its layouts stood, and the grade reports ran beside it
too; the release bars ran after it. Memory use of the whole machine, sampled
every 5 s, peaked at 31.4 GB of 48 while a clean-clone CI run, the working
tree's own checks and a partial sign-off shared the machine with the layouts,
and at 29.1 GB after the CI run had ended.

Result
------

The four releases are signed off. The sign-off runs gave::

    SIGNOFF PASS efi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_l2_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the release bars of Release 2.1, against the record that the run had just
written::

    SIGNOFF PASS efi_slice_l2_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on each layout. Lines of the log for Release 2.1::

    scan_shift: PASS (19264 flops shifted through 16 chains)
    clock_latency: SS     core_clk  18751     16     320.0     364.1    44.1
    clock_latency: SS     ctrl_clk    532      0     412.9     448.2    35.3
    clock_slew: func at SS: 20967 pins, worst 44.927963 ps at core_clk, 0 over
    clock_trunk: PASS (204 trunk nets on M5 and M6 apart from via stacks)
    aged_timing: PASS (aged setup and hold and unaged hold met in every mode at SS and FF)
    slvt_share: PASS (SLVT 0.9% of 156477 cells, limit 25%)
    outline: PASS (1.995:1 die of 60140 um2, 62.8% at the start)
    dropin: SS          346.0      343.0     -3.0
    dropin: TT          265.6      263.6     -2.0
    dropin: FF          222.6      221.3     -1.3
    dropin: PASS (die, 351 signal pins in order, 16 macros and the mean core_clk arrival within 10 ps at SS, TT, FF)

The macro pins' hold was timed again by the sign-off with the gates in place
(``slack``, every mode at SS and FF), and the final netlist, gates included, was
proven equal to the patched RTL by the sign-off's ``equiv`` and, in CI, by
``make l2p-equiv``.

The four final DEFs are byte for byte those expected: Release 1.0
(``fa9d8fb1``), ECO 1 (``40b219b6``) and Release 2.0 (``d289aed9``) those of
the release run of Release 2.0, and Release 2.1 (``c44ac98e``) that of the
working tree's layout 6 and of the clean-clone CI run of afad7d9.

Drop and power, before and after
--------------------------------

============================================ ===================== =====================
Figure                                       Release 2.0           Release 2.1
============================================ ===================== =====================
Worst drop, VDD (sign-off ``ir``)            12.2 mV (1.74%)       6.6 mV (0.94%)
Worst drop, VSS                              12.6 mV (1.80%)       7.1 mV (1.02%)
Mean drop, VDD / VSS (sign-off log)          2.57 / 3.02 mV        2.14 / 2.49 mV
Left to the chip, VDD / VSS                  0.26% / 0.20%         1.06% / 0.98%
Power, sign-off window                       225.8 mW              180.0 mW
Power, steady window                         228.2 mW              183.9 mW
Macros                                       124.0 mW              80.6 mW
Macros' clock pin energy                     60.3 mW               17.5 mW
Flops                                        40.2 mW               40.0 mW
Clock tree                                   16.3 mW               15.8 mW
Repair buffers                               16.6 mW               16.0 mW
Hold buffers                                 4.3 mW                3.7 mW
Other buffers and inverters, other logic     6.1, 18.3 mW          6.1, 17.9 mW
Setup / hold, every mode at SS and FF        +9.3 / +12.9 ps       +5.2 / +11.6 ps
Aged setup / hold, unaged hold               +13.3 / +13.5, +13.5  +4.6 / +12.3, +13.1
core_clk insertion / skew at SS              364.2 / 34.2 ps       364.1 / 44.1 ps
ctrl_clk insertion at SS                     417.5 ps              448.2 ps
============================================ ===================== =====================

The drop map of Release 2.1 (``runs/drop_map_l2_power.txt``, by
``scripts/drop_map.py`` from this run's sign-off) has no node over 8 mV on
either rail, against 209 and 624 in Release 2.0 (``runs/drop_map_l2.txt``). The
class split of Release 2.1 is that of ``scripts/power_classes.py`` on its
sign-off power run; the one in ``runs/recovery_l2.rst`` is of layout 3, with
the same figures to 0.1 mW.

The steady window ends just before the last frame of the workload starts
(``signoff/windows/steady.toml``). Release 2.0's figure over it comes from the
sign-off's power check on the layout of Release 2.0's release run (final DEF
``d289aed9``, the same in this run), run before the window became a variable of
the configuration, through a copy of ``signoff/efi_slice_l2.toml`` with the
same window and ``--only power``; Release 2.1's comes from the step above.

Hand-off
--------

``make handoff-check HANDOFF_RELEASE=2.1`` read every view back in fresh
sessions and passed: 18 views name the cell ``efi_slice_l2_r1`` and every file
name starts with it, the DEF and netlist are the signed-off files under that
name, and the GDS read back with its top cell, its die of 346.41 x 173.61 um and
685,255 placements of 109 masters. The GDS with one ``fakeram_256x64``
placement removed failed the read-back (``make gds-readback-bad-input``). The
LEF equals Release 2.0's apart from the cell name, and so does the pin order.
Copies of the pin order, clock latency, clock port table and read-back summary
are in ``doc/handoff``, named ``efi_slice_l2_r1_*``. The read-back's
explanation for the untimed flops behind clock gates in shift mode still counts
the 29 gates of Release 2.0; Release 2.1 has 16 more, one at each macro.

The clock port table of this run was taken from the hand-off SPEF alone, because
the sign-off's own extraction of Release 2.1 did not exist yet when it ran. The
hand-off SPEF gives the port wire 0.098 fF and 45.06 ps at SS with
``BUFx2_ASAP7_75t_R``, 0.06 ps over the limit, as for Release 2.0 (45.04 ps);
``BUFx3_ASAP7_75t_R`` gives 32.21 ps. The own check ``clock_slew``, on its own
extraction, reads 44.927963 ps.

CI
--

A clean clone of afad7d9, which differs from the release commit only in
``tools/README.rst``, passed ``.ci/run`` with an empty home folder in 2,043 s
(34 min) beside this run's layout builds. It built Release 1.0 and Release 2.1
side by side, and both final DEFs equal this run's.
