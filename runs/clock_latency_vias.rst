Clock insertion on the sign-off's wires
=======================================

The requirements cap the clock insertion delay at 380 ps on core_clk and 450 ps
on ctrl_clk, with 60 ps of skew, ask for a grade report that shows every trunk
net on M5 and M6 with insertion and skew within their caps, and ask for the
measured clock latency to be handed to the top. After the clock slew stage
(``runs/clock_slew.rst``), Release 2.2's layout of commit 552ca1c (final DEF
``48d9f448``) read core_clk 377.8 ps at SS in the own check ``clock_latency``,
but that check, like ``aged_timing``, ``unaged_hold``, ``dropin``, the grade's
trunk report and the hand-off latency table, still extracted the routed wires
with every via as a short. This record gives the cause, the mend of the checks,
the change to the clock slew stage and its layout, and what the corrected
checks find on the released layouts.

Cause
-----

1. The clock slew stage of 552ca1c put a repeater,
   ``clkbuf_3_2__f_core_clk_repeater`` (``BUFx24``), halfway along the 77.6 um
   single-load trunk net from ``clkbuf_3_2__f_core_clk`` to
   ``clkbuf_leaf_1_core_clk``. That added a buffer level, about 23 ps at SS,
   above 2,434 core_clk sinks, which became the latest of the tree.
2. The shared timing sessions of the own checks (``scripts/timing_runs.py``)
   extracted with the kit's via resistance only where a check asked for it, and
   only ``clock_slew`` and the slew table of ``clock_trunk`` did. The sign-off's
   ``clocks`` check judges clock-pin slew at typical and the arrival at port
   registers, not the 380 ps cap, so the cap rested on the optimistic wires
   alone.

The path to the latest sink of 552ca1c's layout at SS, stage by stage, on wires
with the kit's via resistance (``scripts/clock_stages.py``, no derates):

================ ========================================== ========= ========= ======
Stage            Cell                                       Cell (ps) Wire (ps)     um
================ ========================================== ========= ========= ======
port wire        port                                             0.0      19.1    0.2
pin buffer       ``HB1xp67_ASAP7_75t_L``                         29.0       0.1    0.7
pin driver       ``BUFx4_ASAP7_75t_SL``                          25.9       0.5    1.1
root             ``BUFx24_ASAP7_75t_SL``                         22.7       5.5   41.9
branch           ``BUFx12f_ASAP7_75t_SL``                        19.7       5.4   31.8
branch           ``BUFx24_ASAP7_75t_SL``                         26.9       6.7   61.8
branch           ``BUFx24_ASAP7_75t_SL``                         28.4       6.2   44.2
trunk repeater   ``clkbuf_3_2__f_core_clk`` (``BUFx24``)         25.8       4.7   36.9
trunk repeater   the repeater (``BUFx24``)                       23.0       2.8   40.1
branch           ``clkbuf_leaf_1_core_clk`` (``BUFx8``)          29.6       3.7   21.8
branch           ``BUFx24_ASAP7_75t_SL``                         29.0       5.6   37.9
branch           ``BUFx8_ASAP7_75t_SL``                          33.1       3.1   19.4
leaf             ``BUFx4_ASAP7_75t_SL``                          33.6       0.9    5.6
================ ========================================== ========= ========= ======

The sink is ``u_correction.mem_wdata[60]$_DFFE_PP_/CLK`` at 391.1 ps.

Mend of the checks
------------------

``scripts/via_resistance.tcl`` sets the kit's via resistance on the cut layers
(from the kit's RC script, in kilohms there and ohms in the database), and every
extraction whose figures judge or report timing sources it (commit 76e321b):

- ``scripts/extract_parasitics.tcl``, the one extraction of the shared timing
  sessions, and so ``clock_latency``, ``clock_slew``, ``clock_trunk`` (its slew
  table and the insertion and skew table that it carries), ``unaged_hold``,
  ``aged_timing``, ``dropin``, ``clock_stages`` and the hand-off latency table;
  ``scripts/timing_runs.py`` no longer has a switch for it;
- ``flow/handoff.tcl``, the hand-off SPEF and timing views;
- ``scripts/write_sdf.tcl``, the SDF of the bench on the routed netlist.

The layout tool's own extraction in the flow's routed repair
(``flow/timing.tcl``) is left as it is, since it shapes the layouts of the
released configurations too; the sign-off's ``slack`` judges the result.

The bad input: ``clock_latency`` at commit 76e321b on the layout of commit
552ca1c (final DEF ``48d9f448``), with Release 2.2's cap of 440 ps on ctrl_clk,
fails with ``core_clk insertion 391.1 ps at SS over 380 ps
(u_correction.mem_wdata[60]$_DFFE_PP_/CLK)``:

======== ========== ======= ========= ======== ======== ======
Corner   Clock      Sinks   Earliest  Mean     Latest   Skew
======== ========== ======= ========= ======== ======== ======
SS       core_clk   18998   338.9     359.3    391.1    52.1
SS       ctrl_clk   544     383.5     400.3    406.2    22.7
TT       core_clk   18998   261.6     277.2    301.4    39.8
TT       ctrl_clk   544     291.7     304.4    309.0    17.3
FF       core_clk   18998   218.9     233.5    253.6    34.7
FF       ctrl_clk   544     241.6     252.5    256.3    14.6
======== ========== ======= ========= ======== ======== ======

(ps.) The same check read
377.8 ps there with every via a short.

Drop-in, like with like
~~~~~~~~~~~~~~~~~~~~~~~

The drop-in check compared the mean core_clk arrival with Release 2.0's
published table (``doc/handoff/efi_slice_l2_clock_latency.txt``), measured with
every via a short. It now judges against Release 2.0's arrivals measured as the
layout is, on its release layout (final DEF ``d289aed9``), written by ``make
l2-dropin-reference`` at 76e321b into ``doc/dropin/efi_slice_l2_clock_latency.txt``
(commit 461a4a3), and refuses a table that does not say that its wires carry the
via resistance (two new bad inputs in ``tests/unit/dropin``). It states the
change from the published table without judging it.

======== ============================== =========================
Corner   Release 2.0, published (ps)    Release 2.0, via resistance
======== ============================== =========================
SS       346.0                          356.1
TT       265.6                          275.5
FF       222.6                          232.9
======== ============================== =========================

Released layouts
----------------

The corrected checks on the released final DEFs (``clock_latency``,
``aged_timing``, ``unaged_hold``), against the figures handed over with every
via a short:

+---------+---------------------------------+-----------------------------------+------------------------------------+
| Release | core_clk at SS: mean / latest / | ctrl_clk latest at SS             | aged setup at SS, aged hold and    |
|         | skew (handed)                   | (handed)                          | unaged hold at FF (released run)   |
+=========+=================================+===================================+====================================+
| 1.0,    | 348.5 / **384.4** / 49.9 ps     | 431.0 ps (424.3)                  | +9.2, +8.9, +10.5 ps               |
| 1.1     | (339.6 / 373.1 / 47.7);         |                                   | (+12.5, +9.4, +10.4)               |
|         | over the 380 ps cap at          |                                   |                                    |
|         | ``u_stokes.u_ram_s0_p1.u_macro``|                                   |                                    |
+---------+---------------------------------+-----------------------------------+------------------------------------+
| 2.0     | 356.1 / 375.2 / 35.0 ps         | 424.2 ps (417.5)                  | +9.3, +12.9, +12.9 ps              |
|         | (346.0 / 364.2 / 34.2)          |                                   | (+13.3, +13.5, +13.5)              |
+---------+---------------------------------+-----------------------------------+------------------------------------+
| 2.1     | 353.0 / 374.6 / 46.2 ps         | **456.1 ps** (448.2), over the    | **-0.8**, +11.8, +12.6 ps          |
|         | (343.0 / 364.1 / 44.1)          | 450 ps cap at                     | (+4.6, +12.3, +13.1); aged setup   |
|         |                                 | ``u_axil_regs.g_mask[6].word[1]`` | missed at ``u_image_out.fill[1]``  |
+---------+---------------------------------+-----------------------------------+------------------------------------+

The mean arrivals at TT and FF move alike (Release 1.x 258.5 / 208.1 ps against
249.8 / 199.3 handed; 2.0 275.5 / 232.9 against 265.6 / 222.6; 2.1 273.5 /
231.5 against 263.6 / 221.3). Every handed core_clk table is thus 9 to 10 ps
early at every corner. The layouts stay as handed over, for the reason given in
``runs/clock_slew.rst``; the README lists the misses and the handed latency
under known issues.

The clock slew stage
--------------------

The stage (``flow/clock_slew.tcl``) no longer adds a repeater. Where a largest
tree buffer drives one load that is itself a tree buffer, that load moves
halfway towards the driver, is legalised there, and takes the tree's largest
size in its flavour, since it now drives the longer wire on its other side; the
tree keeps its depth. A single load that is no tree buffer is reported and left
(none was met). Every other rule of the stage is as before. The clock_latency
own check is not part of the stage; it judges the result.

Layout A, commit 6a3d3f5 (final DEF ``382dc0a4``), ``make l2s-layout`` at 7
threads in the working tree, from the routed stage of 552ca1c's flow, which the
change does not touch:

===== ==================================================================================================
Round Measurement and edits
===== ==================================================================================================
1     8 nets over 44 ps, as before; ``clkbuf_leaf_1_core_clk`` (``BUFx8``, now ``BUFx24``) moved 38.8 um
      towards ``clkbuf_3_2__f_core_clk``, halfway along the 77.6 um; the 7 other nets as before (3 drivers
      one size up, 4 copies); 19 trunk pieces routed, 1 kept a wire off M5/M6 after three passes
2     2 nets over: ``clknet_leaf_1_core_clk`` (a copy for its far load, 87.4 um away) and
      ``clknet_5_10_0_core_clk`` (a copy for 7 of its 14 loads)
3     1 net over: the copy's single load ``clkbuf_5_7_0_core_clk`` (``BUFx12f``, now ``BUFx24``) moved
      44.0 um, halfway along its 88.0 um
4     no tree pin over 44 ps
===== ==================================================================================================

On it the own ``clock_latency`` read core_clk 372.0 ps and skew 33.0 ps at SS,
ctrl_clk 405.2 ps, and every own check passed but ``clock_trunk``:
``clknet_4_2_0_core_clk has 1 wires off M5 and M6, the longest 1.92 um on M4``,
over the 1 um reach of a via stack. The whole sign-off gave SIGNOFF PASS (28
groups; setup +12.4 ps, hold +11.1 ps, 181.5 mW).

Cause of the stray: round 1 gave ``clkbuf_5_5_0_core_clk`` a copy and so routed
its input net, ``clknet_4_2_0_core_clk``, again. The signal nets, routed after
the trunk in the routing stage, now held every M5 track above the pin of
``clkbuf_5_5_0_core_clk/A`` (for instance ``net8603`` at x = 160.380 um,
``net72757`` at 160.332 um, ``net51337`` at 160.476 um), so the router ran
1.92 um on M4 from the nearest free M5 track, at x = 158.508 um. Blocking M2 to
M4 around the stray does not help when the trunk layers above the pin are full,
and each of the three passes gave the same wire. The stage now also takes off
the wires of the signal nets with a wire or via within the trunk rule's margin
(1.5 um) of such a piece's pins; they are routed after the trunk pieces, with
the trunk held, as in the routing stage (commit 7bfd8a3).

Layout B, commit 7bfd8a3 (final DEF ``f508a2a8``): round 1 as in layout A, and
after the first pass ``clknet_4_2_0_core_clk keeps a stray wire; 529 signal nets
near its pins lose their wires and are routed after the trunk``; after the
second pass no touched trunk piece had a wire off M5 and M6, and the round ended
with 0 router violations. Rounds 2 to 4 as in layout A. The routed repair then
read +18.0 ps of setup at SS and +11.7 ps of hold at FF on the layout tool's
extraction.

Release 2.2 on layout B
~~~~~~~~~~~~~~~~~~~~~~~

All in the working tree at commit 7bfd8a3 (the documents were being edited):

- own checks, all passed (``make own-checks`` with Release 2.2's settings, as
  ``make l2s-own-checks`` runs them): ``clock_latency`` core_clk 339.0 /
  356.2 / 372.7 ps (earliest, mean, latest) and skew 33.7 ps at SS, ctrl_clk
  405.3 ps against its 440 ps cap (table below); ``clock_slew`` 44.901642 ps at
  the clock port at SS, every tree pin at most 42.22 ps at SS
  (``clkbuf_7_0__f_core_clk/A``), 39.58 ps at TT, 39.77 ps at FF;
  ``clock_trunk`` 243 of 243 trunk nets on M5 and M6; ``aged_timing`` aged
  setup +14.9 ps at SS and aged hold +11.2 ps at FF, ``unaged_hold`` +13.8 ps;
  ``dropin`` +0.1 / -0.3 / -0.9 ps from Release 2.0's arrivals measured alike
  (+10.2 / +9.6 / +9.4 ps from its published ones); ``slvt_share`` 1.8%;
  ``spares`` every one of 158,851 design cells within 10 um of a cluster;
- the whole sign-off of ``signoff/efi_slice_l2_spare.toml`` with ``--record``:
  SIGNOFF PASS, 28 groups; setup +15.3 ps, hold +11.2 ps, 181.5 mW, drop
  0.87% VDD (6.09 mV) and 0.93% VSS (6.53 mV); its ``clocks`` check read the
  port registers' core_clk arrival within 14.3 ps of their mean of 357.4 ps at
  SS (excerpt ``runs/signoff_l2_spare_clock_latency.txt``);
- ``make l2s-equiv``: EQUIVALENT to the patched RTL;
- ``make l2s-metal-trial``: revision bit 0 set by metal alone, 1 net rerouted,
  the sign-off's ``frozen`` 7 of 7 items with 0 changes;
- ``make l2s-grade-excerpts``: ``runs/grade_l2_spare_aged_timing.txt`` and
  ``runs/grade_l2_spare_clock_trunk.txt``, both passing, their insertion and
  skew table on wires with the via resistance;
- ``make handoff HANDOFF_RELEASE=2.2`` and ``make handoff-check
  HANDOFF_RELEASE=2.2``: PASS, every view read back
  (``doc/handoff/efi_slice_l2_r2_handoff_check.txt``; its source file names
  ``7bfd8a3-dirty``, the documents being edited); the latency table below; the
  clock port reads 44.901642 ps with ``BUFx2_ASAP7_75t_R`` on the sign-off's
  ``SS.spef`` and 45.076 ps on the hand-off SPEF (0.100 against 0.075 fF of
  port wire), as before (``make handoff-port-slew``); the pin order and spare
  list are unchanged;
- ``make l2s-sdf-bench`` at SS and at FF, the SDF now with the via
  resistance: ``core_reset,crossing`` and ``registers`` passed at both
  corners on the routed netlist, every one of 160,563 cells, 954,574 cell
  delays, 341,807 wire delays and 747,196 timing checks annotated, and every
  wire delay applied, the 190 into output ports included (at most 8.48 ps at
  SS, 8.04 ps at FF); at FF the ``core_reset,crossing`` run met one setup
  violation, 4 ps short at ``u_image_out.image_sent$_SDFF_PP0_``, 1,250 ps
  after ``rst_n`` fell, inside the window after a reset assertion that the
  bench leaves unjudged, since the register is held in reset from then on;
- ``make l2s-routed-picture``: ``doc/figures/efi_slice_l2_spare_routed.png``.

======== ========== ======= ========= ======== ======== ======
Corner   Clock      Sinks   Earliest  Mean     Latest   Skew
======== ========== ======= ========= ======== ======== ======
SS       core_clk   18998   339.0     356.2    372.7    33.7
SS       ctrl_clk   544     382.1     399.2    405.3    23.1
TT       core_clk   18998   261.7     275.2    290.7    29.0
TT       ctrl_clk   544     290.4     303.2    308.0    17.6
FF       core_clk   18998   219.0     232.0    248.1    29.1
FF       ctrl_clk   544     240.4     251.3    255.2    14.9
======== ========== ======= ========= ======== ======== ======

(ps, the hand-off's ``efi_slice_l2_r2_clock_latency.txt``.) Against the layout
of 552ca1c on the same wires, the latest core_clk sink is 18.4 ps earlier and
the skew 18.4 ps smaller; sign-off setup rose from +7.3 to +15.3 ps.

Not done: the steady power window was not run on this layout; the ``rst_n``
to handshake output figures (454.9 / 252.6 ps) stay those of the layout of
1e59037; the release run of ``make signoff`` and Release 2.2's release bars were
not run.
