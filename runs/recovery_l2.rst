Drop and power recovery of the derivative
=========================================

Release 2.0 is signed off, but it takes 1.74% of VDD and 1.80% of VSS of the
chip's 2% static drop inside the slice, and draws 225.8 mW on the bench
workload. This record reads where both figures come from in the release run of
Release 2.0 (commit 93fb9d0, final DEF ``d289aed9``), before any change, and
then follows the fixes of Release 2.1.

Drop of Release 2.0
-------------------

``scripts/drop_map.py`` reads the sign-off's node voltages of both rails
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, 682,154 nodes each) with the
routed DEF. The full report is ``runs/drop_map_l2.txt``.

====== ======= ======= ====== ====== ======= =================
Rail   Mean    Worst   >8 mV  >9 mV  >10 mV  >9.8 mV (limit)
====== ======= ======= ====== ====== ======= =================
VDD    2.55    12.21   209    67     18      18
VSS    2.98    12.60   624    119    46      48
====== ======= ======= ====== ====== ======= =================

The drop is local. Every cluster of nodes over 9 mV lies at a row end against a
macro halo::

    VDD 1  (338.19, 111.78)  18 nodes  12.21 mV  halo of u_stokes.u_ram_s0_p1, 0.92 um
    VDD 2  (139.64,   4.32)  10 nodes  10.10 mV  halo of u_correction.u_ram_s1_p0, 0.16 um
    VDD 3  (159.97,  11.88)   8 nodes   9.53 mV  halo of u_correction.u_ram_s1_p0, 0.92 um
    VDD 4  ( 63.13,  11.34)  25 nodes   9.22 mV  halo of u_corner_turn_y.u_ram_b1_p0, 2.21 um
    VSS 1  (338.08, 111.51)  27 nodes  12.60 mV  halo of u_stokes.u_ram_s0_p1, 0.92 um
    VSS 2  ( 87.38, 166.05)  20 nodes  10.50 mV  halo of u_corner_turn_x.u_ram_b1_p1, 0.70 um
    VSS 3  ( 21.38, 165.51)  27 nodes  10.10 mV  halo of u_corner_turn_x.u_ram_b0_p0, 0.27 um

The worst node of both rails is the M1 rail of ``clkbuf_7_71__f_core_clk``
(``BUFx24_ASAP7_75t_SL``) at (337.6, 111.8) um in row ``ROW_412_5``, which runs
from 336.69 um, the halo of the plane macro P1, to the core edge at 345.33 um,
in the 8.6 um strip that holds ``image_out``. Its nearest via stack on its own
rail is that of the M5 strap at 341.58 um, 3.97 um along the M1 and M2 rails
(an M5 strap passes 1.43 um away, over the halo, with no stack there because
no rail reaches it). The next nodes, fillers, taps and a flop on the same row
end, sit 3.0 to 4.8 um from a stack. The second spot, (140.3, 4.3) um, is the
east end of rows 14 and 15 against the halo of the coefficient macro C2, 4.0 to
4.2 um from a stack. The grid of the derivative has straps on M5 every 5.4 um
across the whole core, macros included, so a row that ends against a macro is
fed from one side only and its end can lie up to 5 um from the last stack. A
tree buffer or a flop at such an end draws its current along 18 nm M1 and M2
rails over that distance. The picture shows the strip:

.. image:: ../doc/figures/efi_slice_l2_drop_worst.png

``doc/figures/efi_slice_l2_drop_overview.png`` shows the whole die with the
clusters numbered as above.

Release 1.0 shows the same pattern in the same release run: its worst VDD node
is the tree buffer ``clkbuf_5_4_0_core_clk`` at (240.3, 45.9) um, on a row end
beside a macro.

Placement estimate
~~~~~~~~~~~~~~~~~~

The flow's drop estimate at placement (``make l2-place-ir``: the workload on the
placed netlist, the bump pads, the typical corner) read 5.55 mV on VDD and
5.97 mV on VSS at worst, and only 2.6 and 2.7 mV at the sign-off's worst node.
It cannot flag that spot: the spot is a clock tree buffer, which the tree
builder adds after placement, and the estimate carries no tree power (16.3 mW
in sign-off) and only the specification's macro powers, not their Liberty clock
energy, so it reads about half the drop. Its worst VDD node is nevertheless a
row end beside a macro, ``rebuffer51424`` at (160.1, 17.3) um against the halo
of C2, which is sign-off's third VDD cluster. The same estimate can be solved on
the clock tree stage (``make l2-cts-ir``), with the tree buffers placed.

Power of Release 2.0
--------------------

``scripts/power_classes.py`` groups the sign-off's per-instance power
(``power/instances.tsv``) by instance name and cell. The classes add up to the
run's 225.8 mW, and the script fails if they do not. The full report is
``runs/power_classes_l2.txt``.

============================ ======= ========= ================================================
Class                        Cells   mW        Cells that carry most of it (mW)
============================ ======= ========= ================================================
Macros                       16      124.0     60.0 from the specification's figures, 64.0 from
                                               Liberty, of which 60.3 clock pin energy
Flops                        19,249  40.2      SDFHx1 37.4, SDFHx2 2.4
Repair buffers               42,078  16.6      INVx1 3.7, BUFx3 2.2, INVx2 2.1, BUFx2 1.9
Clock tree                   863     16.3      BUFx12f 9.4, BUFx16f 3.7, BUFx24 1.4, BUFx8 1.2
Other logic                  52,646  18.3      FAx1 2.4, AND2x2 1.5, XOR2x2 1.2, OR2x2 1.2
Other buffers and inverters  25,164  6.1       INVx1 3.3, INVx2 1.1
Hold buffers                 18,441  4.3       BUFx2 2.5, BUFx4 1.8
============================ ======= ========= ================================================

Leakage is 2.3 mW in all, by the sign-off's split. The macros' clock pin takes 1.345 pJ on each edge,
rising and falling, whether or not the macro is enabled: 16 macros x 2 edges x
1.4 GHz give 60.3 mW, 26.7% of the slice's power. The activity of each macro's
``ce`` pin gives its share of enabled cycles, and so what gating its clock by
``ce`` would save:

=============================== =================== =================== ===========
Macros                          ce duty, sign-off   ce duty, steady     Saving (mW)
=============================== =================== =================== ===========
Corner-turn X0 to X3, Y0 to Y3  0.22 to 0.23        0.25                2.9 each
Coefficient shadow set C0, C1   0                   0                   3.8 each
Coefficient active set C2, C3   0.46                0.50                2.0 each
Plane P0 to P3                  0.46 to 0.49        0.46 to 0.54        1.9 to 2.0 each
All 16                                                                  42.8 / 41.4
=============================== =================== =================== ===========

The sign-off's power window ends with the drain after the last frame, in which
most of the datapath is idle. The steady window ends just before the last frame
starts (``signoff/windows/steady.toml``, 9,804 to 18,576 ns). Over it
Release 2.0 draws 228.2 mW, 2.4 mW more than over the sign-off window, so the
steady window is the harder one: 216 mW there needs 12.2 mW saved. Gating the
macro clocks is estimated to save 42.8 mW over the sign-off window and 41.4 mW
over the steady one, before the gates' own power, and is taken first. The flop,
repair and hold buffer classes stay as they are unless the gated layout misses.

Feeds tried on Release 2.0's layout
-----------------------------------

Before a layout was rebuilt, the grid of Release 2.1 (``flow/settings/l2_power``:
a VDD and VSS pair of M5 straps 0.09 um inside each of the 11 row ends beside a
macro, with their via stacks) was laid by the power stage on Release 2.0's
floorplan, its special nets put into Release 2.0's routed DEF in place of the
old grid, and the sign-off drop check run on the result (``signoff run ...
--only ir`` on a configuration with that DEF and the limits of Release 2.1; the
new straps overlap signal wires there, which the drop check does not judge):

====== ================ ================= =========== ========== ==========
Rail   Release 2.0      With the feeds    Gain        >9 mV      Mean
====== ================ ================= =========== ========== ==========
VDD    12.21 mV         7.75 mV           4.46 mV     0          2.41 mV
VSS    12.60 mV         9.745 mV          2.86 mV     1          2.87 mV
====== ================ ================= =========== ========== ==========

The gain meets the 2.4 mV on VDD and 2.8 mV on VSS that the 1.4% limit needs,
but the VSS figure stands 0.055 mV under the limit. Its worst node is now the
macro ``u_corner_turn_x.u_ram_b0_p0`` itself, at (10.4, 151.7) um, which carries
the macro's own power; every cell node reads 8.4 mV or less. The gated macros
of Release 2.1 draw less, which lowers that node too.

Layouts of Release 2.1
----------------------

Each layout was built with ``make l2p-flow`` at 7 threads on the floorplan of
Release 2.0, with the feeds above and the macro clock gates, and judged by the
sign-off command and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Layout
     - What failed
     - Cause and fix
   * - 1, gate ``ICGx2``
     - own ``scan_shift``: the netlist did not build in the simulator; sign-off ``coverage``: run core_reset
       seed 8 stopped on col_fft's ``lower_rows_in_range``
     - The simulation models know the wrapper's ``ICGx1`` only. The gate stays an ``ICGx1``, which drives the
       macro buffer (1.2 fF) in about 20 ps.
   * - 2, gate ``ICGx1``
     - own ``clock_slew``: 60.04 ps at SS on ``clkbuf_leaf_0__021317_/A``
     - One 74 um ctrl_clk branch with a single load (Release 2.0's like branch read 44 ps). A ctrl_clk branch
       with one load beyond 70 um gets a repeater halfway.
   * - 3, with the repeater
     - sign-off ``electrical``: 80.5 ps at SS on five scan enable pins against 75 ps; ``coverage`` as in
       layout 1
     - The scan_en tree is repaired on the global routes and then kept, and its 10% margin did not cover the
       routed wire.
   * - 4, route margin 25%
     - sign-off ``electrical``: 10 pins over, up to 94.3 ps on ``load_slew71346/A``; own ``clock_latency``:
       ctrl_clk insertion 452.8 ps at SS against 450 ps
     - A larger margin on the global routes did not help, because the extra wire comes with the detailed
       routes. The tree is now repaired a second time on its extracted routed wires, 20% under the limit, with
       timing repaired again and the edits routed (``flow/eco_scan.tcl``); the route margin is back at 10%.
       The ctrl_clk insertion moved with the routes around the repeater.
   * - 5, repeater and its driver at thirds
     - the flow's report on extracted wires: three ctrl_clk leaves of a gated tree at 80 ps
     - Moving the branch's driver to a third of the run from the root net, so that the repeater and it split
       the whole 155 um into equal hops, was meant to win back insertion (the tree step's estimate gave 1.9 ps)
       but disturbed the gated tree next to it. Dropped; the repeater stays halfway.
   * - 6, layout 3 with the routed scan_en repair
     - none in the flow: 12 pins over before the routed repair, and none of the tree's after it; setup +8.1 ps
       at SS, hold +12.2 ps at FF in the flow's timing
     - the release layout (``runs/release_2_1.rst``)

The coverage failure came from the bench, not the layout. In the coverage
build's random start state, col_fft's assertion fired on the first clock edge,
before ``core_rst``, a synchronous register, had taken its reset; the assertion
sits in the locked RTL. The bench of Release 2.1 (``l2_power/tb.patch``) holds
the design's assertions off until its first reset is released, and ``signoff
run ... --only bench,coverage`` then passed. A first try that lowered ``rst_n``
before the first edge could not help a synchronous reset register and was
dropped. Releases 1.x and 2.0 keep their bench, whose seeds did not hit it.

Layout 3, whose sign-off failed only the electrical item and the coverage run
that the bench patch then mended, read:

======================================= ===================== =====================
Figure                                  Release 2.0           Release 2.1, layout 3
======================================= ===================== =====================
Worst drop, VDD and VSS (sign-off)      12.21 / 12.60 mV      7.14 mV at worst
Power, sign-off window                  225.8 mW              179.9 mW
Macros (60.0 mW of it fixed)            124.0 mW              80.6 mW
Clock tree                              16.3 mW (863 cells)   15.8 mW (859 cells)
Hold buffers                            4.3 mW (18,441)       3.6 mW (16,007)
Repair buffers                          16.6 mW (42,078)      16.0 mW (42,152)
Setup, func at SS                       +9.3 ps               +8.2 ps
Hold, FF                                +12.9 ps              +11.6 ps
core_clk mean arrival SS / TT / FF      346.0 / 265.6 / 222.6 343.0 / 263.6 / 221.3
ctrl_clk insertion at SS                417.5 ps              448.3 ps (limit 450)
======================================= ===================== =====================

The macros' clock pin energy fell from 60.3 to 17.5 mW, the 42.8 mW that the
enable duties foretold. The hold buffers fell by 2,434, a cause that
was not traced. The
ctrl_clk insertion stands 1.7 ps under its limit after the repeater, which is
the cost of the split, and it reads 452.8 ps on layout 4, whose routes differ,
so the figure moves by a few ps with the routes; the core_clk tree, to which the
chip balances, moved by 3 ps or less. The layout of the release (layout 6) is
layout 3 with the routed repair of the scan_en tree, and its figures are in
``runs/release_2_1.rst``.
