Full-rate derivative, first pass
================================

The derivative ``efi_slice_l2`` is the slice at L = 2 with the CLIP fix of ECO 1, built in
``build/efi_slice_l2`` from ``rtl/`` and ``tb/`` with the ECO 1 patches and the top's ``LANES`` default set to 2.
No second patch was needed. Every layout run below used 7 threads. The runs were made at commits 518a5e6 to
6eb72ef of this work, whose flow scripts rebuild Release 1.0 and ECO 1 byte for byte at 8 threads (both final
DEFs were compared with those of the Release 1.1 run after the rebuild).

Synthesis
---------

``make l2-synth`` synthesizes the patched copy with the script of Release 1.x.

=========================== ============== ==================== ================
Figure                      Derivative     First trial at L = 2 Limit
=========================== ============== ==================== ================
Synthesized cells           94,622         93,464               110,000 for one sign-off level
Cell area (um2)             13,150         13,397
Cell area, scan flip-flops  14,947         14,807
Registers                   19,268
=========================== ============== ==================== ================

The count is 1.2% over the first trial, because the ECO 1 gates and the kept register names of the frozen
RTL are in. It stays 15,400 cells under the size that one sign-off level carries on this machine.

Floorplan trials
----------------

Both floorplans keep the west-to-east flow and the pin edges of Release 1.x and size the core from the
synthesized area at 63%, which gives 344.25 x 172.26 um (2.00:1). ``pinwheels`` is floorplan a scaled: the
corner-turn block, the coefficient pinwheel and the plane pinwheel, with the gained width in logic columns in
the middle of each pinwheel. ``stacks`` puts the 84 um macros two high in columns, 4 um apart, which leaves
full-height logic columns of 55, 35 and 54 um after the corner-turn block, between the coefficient columns and
between the plane columns, and one of 8.6 um at the east edge. Each trial was placed, given the LVT clock tree of Release 1.x and routed globally
(``make l2-trial-pinwheels``, ``make l2-trial-stacks``, figures from the stage reports).

=========================================== ============== ==============
Figure                                      pinwheels      stacks
=========================================== ============== ==============
Placed cells                                132,878        133,329
Utilization after placement                 68.5%          68.5%
Setup at SS after placement (ideal clocks)  -4.3 ps        -5.5 ps
core_clk insertion at SS after the tree     406.4 ps       393.5 ps
Setup at SS after the tree and its repair   -28.0 ps       -51.6 ps
Setup at SS after repair on global routes   +1.9 ps        -31.2 ps
Overflowed edges, before and after repair   95 / 90        62 / 30
Coefficient bus wire (1,063 nets)           50,549 um      22,916 um
Plane bus wire (2,088 nets)                 128,927 um     94,305 um
Corner-turn bus wire (1,104 nets)           7,228 um       8,118 um
Accumulate loop, worst leg                  +9.1 ps        +22.0 ps
=========================================== ============== ==============

``stacks`` was chosen. It halves the coefficient bus wire, cuts the plane bus wire by 27% and leaves a third
of the overflow after repair, and its accumulate loop has 13 ps more slack. Its setup miss on the global routes
was not a floorplan fault. All five failing paths ran inside one lane of the correction
(``u_correction.g_lane[1].coef_sum[3]`` to ``common[3]``), 19 cells deep, with the launching flop clocked
401.8 ps and the capturing one 332.1 ps after the edge, so 70 ps of skew against the path set the miss::

     401.76  401.76   clock network delay (propagated)
    ...
    1058.03   data arrival time
     332.14 1046.14   clock network delay (propagated)
     -31.20   slack (VIOLATED)

That skew belongs to the tree, which had to be redesigned for the insertion delay anyway.

Pictures of both placements are ``doc/figures/efi_slice_l2_pinwheels_placed.png`` and
``doc/figures/efi_slice_l2_stacks_placed.png``.

Clock tree
----------

The tree of Release 1.x reached 393.5 ps of core_clk insertion at SS on the ``stacks`` placement, 13.5 ps over
the 380 ps cap, and ctrl_clk reached 449.5 ps against 450. ``scripts/clock_stages.py`` takes the clock path to
the latest core_clk sink apart stage by stage. On Release 1.1 (routed, SS, no derates) and on the trial tree
(placement estimates) it read:

=============================== ============================= ===============================
Stage                           Release 1.1, routed           stacks, LVT tree at the stage
=============================== ============================= ===============================
Port wire                       19.1 ps                       19.0 ps
Pin buffer ``HB1xp67``          28.1 ps                       28.2 ps
Pin driver ``BUFx4``            31.5 ps                       31.6 ps
Root ``BUFx24``                 29.1 ps, 28 um                32.6 ps, 41 um
Trunk repeaters                 1 stage, 35.2 ps              2 stages, 71.4 ps, 93 um
Branches                        5 stages, 184.5 ps, 252 um    5 stages, 195.2 ps, 229 um
Clock gate and leaf             45.5 ps (macro buffer)        33.3 ps
Latest sink                     373.1 ps                      411.3 ps
=============================== ============================= ===============================

Every stage from the pin driver down costs 20 to 39 ps, and the derivative's path has one stage more than that of
Release 1.1 and 60 um more wire. The stage cost, not the level count, was redesigned first: the tree cells
became SLVT buffers (``flow/settings/l2/cts.tcl``), with the pin buffer left LVT because its input sets the
port's slew, 0.3 ps under its limit. The larger SLVT buffers are also open to repair, and the other SLVT cells
stay barred (``flow/settings/l2/kit.tcl``).

=============================== ============== ============== =========
Figure at the tree stage (SS)   LVT tree       SLVT tree      Limit
=============================== ============== ============== =========
core_clk insertion              393.5 ps       356.7 ps       380 ps
core_clk skew                   35.6 ps        26.6 ps        60 ps
ctrl_clk insertion              449.5 ps       409.8 ps       450 ps
Worst tree slew                 44.7 ps        44.7 ps        45 ps
Setup after the tree's repair   -51.6 ps       +1.2 ps        0
Hold after the tree's repair    +22.9 ps       +30.8 ps       0
=============================== ============== ============== =========

The first redesign met the cap with 23 ps to spare. The worst slew at the tree stage is the clock port's, as
in Release 1.x. The SLVT buffers are 1,777 of 138,499 cells (1.3%), against the 25% share.

Once routed (see below), the same tree had five pins over the 45 ps slew limit at SS, the worst 53.0 ps at
``clkbuf_3_0__f__021317_/A`` in the ctrl_clk tree, and three leaf inputs of core_clk at 45.9 to 46.8 ps. The
builder aims at 38 ps, and the extracted wire added up to 15 ps: the worst net is a single 65 um M5 branch from
a ``BUFx12f`` to the next buffer, extracted at 1,226 ohm and 14.4 fF, most of it coupling. Three more attempts
followed, each routed and measured with the own ``clock_slew`` and ``clock_latency`` checks:

=========================================== ========== ========== ============ ========== ===============
Tree                                        core_clk   ctrl_clk   Pins over    Worst      Setup after
                                            at SS      at SS      45 ps        slew       routed repair
=========================================== ========== ========== ============ ========== ===============
SLVT, aim 38 ps (first pass)                360.7 ps   417.9 ps   5            53.0 ps    +6.3 ps
SLVT, aim 30 ps                             361.6 ps*  408.7 ps*  1            49.6 ps    +5.8 ps
SLVT, aim 30 ps, 45 um between tree cells   398.3 ps*  462.3 ps*  not routed   -          -
SLVT, aim 30 ps, BUFx24 on branches > 50 um 364.2 ps   417.5 ps   0            45.0 ps    +5.8 ps
=========================================== ========== ========== ============ ========== ===============

Figures marked * are the tree stage's own estimates; that run was stopped at the tree because it broke both
insertion caps. The lower aim cleared the core_clk leaves but left the 65 um ctrl_clk branch at 49.6 ps. A bound
of 45 um between tree cells split that branch, but the builder then added repeaters all over the trunk. The
last attempt keeps the aim of 30 ps and has the tree stage give every tree buffer whose branch reaches over
50 um the largest buffer (15 buffers, ``cts_long_branch`` in ``flow/settings/l2/cts.tcl``). Its worst clock pin
is the clock port at 45.0 ps, as in Release 1.x. The budget by stage in the specification (section Clock budget)
was set from the Release 1.1 column above and the routed derivative.

Drop at placement
-----------------

``make l2-place-ir`` runs the bench's ``workload`` test on the netlist of the placed layout in the four-state
simulator, which writes the activity of every net from the workload's start (9,804 ns) in SAIF, and then
solves each rail from the bump pads at the typical corner (TT, 0.70 V), as the sign-off drop check does, with
the macros at the specification's powers. The netlist run passed its bench (26,703 checks). The same run on the
placed layout of Release 1.0 gives the scale from placement to the routed sign-off figure; its netlist run
ended on the known unknown ERROR readback of Release 1.0 (one check of 26,703), which does not change the
activity.

======================================= ================== ==================
Figure                                  Release 1.0        Derivative
======================================= ================== ==================
Power at placement (workload, TT)       113 mW             139 mW
Drop at placement, VDD / VSS            0.64% / 0.66%      0.79% / 0.85%
Drop at sign-off, VDD / VSS             1.76% / 1.68%      1.59% / 1.64% (first pass),
                                                           1.74% / 1.80% (final tree)
======================================= ================== ==================

Scaled by the ratio of Release 1.0 (2.7), the derivative's placement figure foretold about 2.2% after
routing, the clock tree and its power being absent at placement. The derivative's core lies under 36 pads of each
rail against 32 for Release 1.x, and its routed layout read 1.59% and 1.64% at sign-off, under the 2% limit.
The final tree, with its larger branch drivers, raised that to 1.74% and 1.80% (make signoff run below).
The strap pitch of Release 1.x (M5 and M6 every 5.4 um, M7 to M9 every 8 um under the bump grid) was
therefore kept. The placement figure alone would have called for denser straps, so the next outline should be
judged on the routed figure as well.

First full pass
---------------

``make l2-flow`` runs floorplan, power grid, scan (16 chains stitched by location, 19,264 flops), placement,
both clock trees, routing with the trunk routed first and held, routed repair, fill and the GDS stream, then
the floorplan and router checks. The flow's own figures for the layout of commit 1555b61:

=========================================== ==================
Figure                                      Derivative
=========================================== ==================
Placed cells, utilization after placement   138,499, 68.4%
Setup at SS after placement                 +14.5 ps
Router violations, antenna violations       0, 0
Setup / hold at SS after routed repair      +5.8 ps / +32.1 ps
Hold at FF after routed repair              +13.0 ps
Floorplan check, router and slack check     pass, pass
Stage times at 7 threads                    floorplan to placement 0.8 min, tree 3.8, routing 1.9,
                                            routed repair 0.8, fill and GDS under 1.5
=========================================== ==================

Placement met setup with SLVT buffers open to repair (+14.5 ps, against -5.5 ps on the same floorplan with LVT
only). The first full pass failed once at fill (``DPL-0050``, no filler for the SLVT implant), and
``flow/settings/l2/finish.tcl`` now adds the SLVT fillers.

First whole sign-off
--------------------

``signoff run signoff/efi_slice_l2.toml`` ran on the first layout (the tree with the 38 ps aim, commit 6eb72ef)
at the command's default parallelism. It took 2,183 s (36.4 min). Memory use of the whole machine, sampled
every 5 s, peaked at 31.1 GB of 48, with about 4 GB of it taken by an equivalence run and a simulation beside
it, so the parallelism did not have to be lowered. The verdict::

    SIGNOFF FAIL efi_slice_l2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

The one failure was ``record``: ``runs/signoff.csv has no row for efi_slice_l2``, because no run with
``--record`` had been made. Its figures, from ``report.json``:

=========================================== ==================
Figure                                      First whole run
=========================================== ==================
bench_frame_cycles                          512
Setup / hold, every mode and corner         +12.4 ps / +10.0 ps
IR drop (TT, bump pads), VDD / VSS          1.59% / 1.64%
Power, bench workload                       224.1 mW
Die area                                    60,140 um2
Wire length                                 719,501 um
DRC violations                              0
rtl check compare points left to random     2,656 of 60,370
=========================================== ==================

The own checks on that layout passed scan shift (16 chains), reset unknowns, clock latency (core_clk 360.7 ps,
skew 38.3 ps, ctrl_clk 417.9 ps at SS), clock trunk (182 nets on M5 and M6), unaged hold, aged timing, SLVT share
(1.3% of 157,611 cells) and bump sources. Two failed. ``clock_slew`` found the five pins over 45 ps that the
clock tree section above describes, which the tree of commit 1555b61 removed. ``outline`` held the die to the
53,000 um2 goal of Release 1.x, which the derivative's limits do not set; it now reads the goal from the
layout's configuration.

CI
--

``make ci`` builds both layouts side by side through ``make layouts`` (``make -j2 flow l2-flow``): Release 1.0
at 8 threads and the derivative at 7, 15 threads on the 15 cores. It then proves both final netlists equal to
their RTL, runs the sign-off command's early check on both placed layouts, and runs ECO 1 as before. A clean
clone of commit 1555b61 passed ``.ci/run`` with an empty home folder in 1,658 s (27.6 min). From synthesis to
the streamed GDS the Release 1.0 layout took 7.5 min and the derivative 7.2 min, so the two ended 13 s apart.
The Release 1.0 final DEF of that run is byte for byte that of the Release 1.1 run, and the derivative's is byte
for byte the one built here at 7 threads beside other runs. The derivative's proof took 43 s here.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit aa0769d with an empty build folder, at
the pinned thread counts (8 for Release 1.x, 7 for the derivative). It built the three layouts from synthesis
(17 min: Release 1.0, ECO 1 on its final database, then the derivative), and then ran each sign-off and the own
checks on each layout in turn. It took 138.5 min in all (8,308 s), against 81.7 min for the two configurations of the
Release 1.1 run, and the machine's memory use, sampled every 5 s, peaked at 26.4 GB of 48 (during ECO 1's sign-off).

=========================== =================================================================== ==============
Configuration               Verdict                                                             Own checks
=========================== =================================================================== ==============
``efi_slice``               SIGNOFF PASS: 28 passed                                             pass
``efi_slice_eco1``          SIGNOFF PASS: 29 passed                                             pass
``efi_slice_l2``            SIGNOFF PASS: 28 passed (whole run 33 min)                          pass
=========================== =================================================================== ==============

Lines of that run's log for the derivative::

    SIGNOFF PASS efi_slice_l2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_latency: SS     core_clk  18751     16     330.1     364.2    34.2
    clock_latency: SS     ctrl_clk    532      0     405.4     417.5    12.0
    clock_slew: func at SS: 20973 pins, worst 45.0 ps at core_clk, 0 over
    clock_slew: PASS (188721 pin slews in 9 corners and modes within 45 ps)
    clock_trunk: PASS (205 trunk nets on M5 and M6 apart from via stacks)
    aged_timing: PASS (aged setup and hold and unaged hold met in every mode at SS and FF)
    outline: PASS (1.995:1 die of 60140 um2, 63.0% at the start)
    own checks PASS

The three final DEFs are byte for byte those of the Release 1.1 run (Release 1.0 and ECO 1) and of the
derivative built here at commit 1555b61. The derivative's routed picture is
``doc/figures/efi_slice_l2_routed.png``. Its figures from that run:

=========================================== ==================
Figure                                      make signoff run
=========================================== ==================
Setup, every mode and corner                +9.3 ps (func at SS)
Hold, every mode and corner                 +12.9 ps (FF)
IR drop (TT, bump pads), VDD / VSS          1.74% / 1.80%
Power, bench workload                       225.8 mW
Wire length                                 718,435 um
DRC violations                              0
rtl check compare points left to random     2,663 of 60,370
core_clk insertion and skew at SS           364.2 ps, 34.2 ps
ctrl_clk insertion at SS                    417.5 ps
Worst clock pin slew                        45.0 ps (the clock port)
SLVT share                                  0.9% of 158,441 cells
=========================================== ==================

What was not done here: the derivative's outline is not in its locked limits yet, so its die area was reported
and not judged; the grade's aged timing and trunk reports, the hand-off views and their read-back were not made
for it.
