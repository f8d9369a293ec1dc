Clock slew at the tree pins
===========================

The constraints limit the slew on clock paths to 45 ps (``set_max_transition
-clock_path 45`` in ``constraints/clocks_func.sdc`` and ``clocks_test.sdc``), in
every mode and at every corner. A run of the five sign-off configurations on a
clean checkout of commit 9126a4e found tree pins over that limit on all five
layouts, though the sign-off command passed them: its ``electrical`` check
judges the 75 ps data limit and left the clock-path limit out. This record gives
the cause, the change to the own check, the clock slew stage that closes it on
Release 2.2, and what stays open on the released layouts.

Cause
-----

The own check ``clock_slew`` extracted the routed wires with every via as a
short: the technology LEF gives the cut layers no resistance, and the kit's RC
script, which does (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8), was not read. The sign-off's extraction gives each cut that
resistance. On Release 1.0's final DEF (``fa9d8fb1``), pin
``u_stokes_u_ram_s0_p1_u_macro_clock_buffer/A`` at SS read:

================================================ ==========
Extraction                                       Slew (ps)
================================================ ==========
own check, vias as shorts                        42.96
the sign-off's ``parasitics/SS.spef``            49.43
own check with the kit's via resistance          49.43
================================================ ==========

The net is ``clknet_6_31__f_core_clk``: a ``BUFx24`` with 38.0 ps at its input
drives 9 leaf buffers and 2 macro clock buffers over up to 22.8 um of thin M5
and M6 trunk wire (16.7 fF of wire, 39.4 fF in all). Its own output reads
38.4 ps, and the wire and the via stacks add 11 ps at the far loads.

Own check
---------

``scripts/clock_slew.py`` and the slew table of ``scripts/clock_trunk.py`` now
extract with the kit's via resistance, read from the kit's RC script in
kilohms and set on the cut layers in ohms (``scripts/extract_parasitics.tcl``
with ``CHECK_VIA_RC=1``). With it they read the same pins and figures as the
sign-off's wires, and fail on the released layouts (the bad inputs that the
check failed on, all at commit 6fbc1ef):

========================= ======================================================================================
Configuration             ``clock_slew`` on the released final DEF
========================= ======================================================================================
``efi_slice`` (1.0)       4 pins over in func, shift and capture at SS: ``u_stokes_u_ram_s0_p1_u_macro_clock_buffer/A``
                          49.43 ps, ``clkbuf_leaf_256_core_clk/A`` 49.32, ``clkbuf_leaf_257_core_clk/A`` 48.11,
                          ``u_stokes_u_ram_s0_p0_u_macro_clock_buffer/A`` 45.99; TT 43.54 and FF 42.04 ps at most
``efi_slice_eco1`` (1.1)  the same four pins and figures (ECO 1 did not touch the tree)
``efi_slice_l2`` (2.0)    1 pin over in every mode and corner: ``clkbuf_3_0__f__021317_/A`` 47.92 ps at SS,
                          45.68 at TT, 45.75 at FF
``efi_slice_l2_power``    3 pins over at SS, in every mode: ``clkbuf_leaf_1__021362_/A`` 50.00 ps,
(2.1)                     ``clkbuf_leaf_0__021362_/A`` 49.56, ``clkbuf_leaf_2__021362_/A`` 48.22; 2 at TT
                          (46.38, 45.87 ps) and at FF (46.50, 45.92 ps)
``efi_slice_l2_spare``    7 pins over at SS, in every mode, worst ``u_correction.u_ram_s0_p1.u_gate.u_icg/CLK``
(2.2, DEF ``b0b24040``)   47.38 ps, ``u_correction.u_ram_s1_p1.u_gate.u_icg/CLK`` 47.27,
                          ``clkbuf_leaf_1_core_clk/A`` 45.77; TT 42.91 and FF 42.18 ps at most
========================= ======================================================================================

The other timing checks (``clock_latency``, ``unaged_hold``, ``aged_timing``,
``dropin``) kept the extraction without via resistance at this commit; since
commit 76e321b every own check extracts with it (``runs/clock_latency_vias.rst``).

The clock slew stage
--------------------

``flow/clock_slew.tcl`` runs between routing and the routed repair where a
layout sets ``CLOCK_SLEW=1`` (Release 2.2's make include). Each round first
measures every tree pin at SS in func, shift and capture with the own checks'
extraction and timer (``flow/clock_slew_pins.py``), then strengthens each tree
net with an input pin over 44 ps (``eco_clock_slew_target`` in
``flow/settings/eco.tcl``, 1 ps under the limit):

- a driver below the tree's largest buffer goes one size up, in its flavour;
- a largest driver gets a copy beside it, on the same input net, for the half
  of its loads on the far side along the axis on which they spread most;
- a largest driver of a single load gets a repeater halfway along the wire
  (at commit 552ca1c; since commit 6a3d3f5 a single load that is a tree
  buffer moves halfway instead, and since 7bfd8a3 a straying trunk piece also
  has the signal wires around its pins cleared, ``runs/clock_latency_vias.rst``).

New and resized cells are legalised with every other cell locked. The touched
trunk pieces are routed first, alone on M5 and M6, and a piece with a stray
wire is routed again with M2 to M4 blocked around the stray, as the routing
stage does for the whole trunk; the other touched nets follow with the trunk
held. Rounds repeat, each in a session of its own, until no net is over the
target or four rounds have run. The routed repair then starts from this stage,
so that hold and setup are repaired on the final tree.

The measurement is not the layout tool's own extraction. Given the same cut
resistance and rules file, it read the net into ``clkbuf_leaf_1_core_clk/A``
(a single load 77.6 um from its ``BUFx24``) at 40.9 ps where OpenROAD's and the
sign-off's read 45.8 ps, and a first version of the stage that judged on it
left that pin over the limit.

Trials
~~~~~~

The first versions ran in the routed repair's place on Release 1.0's layout in
the working tree (no record beyond this), judged on the layout tool's
extraction:

- Copies of the driver legalised with every other cell free: four rounds
  cascaded up the tree (each copy loaded its parent), and hold at FF fell from
  +9.9 to -13.8 ps in the flow. Dropped.
- A rule of five times the width on M5 and M6 for a trunk net over the target
  (0.12 and 0.16 um, the widths that their tables allow): the trunk pass on two
  nets ran three minutes and ended with markers, and the stage stopped on a
  net left without wires. Dropped.
- Copies placed at the middle of their far loads: the parent nets rose to
  62.9 ps at the copies' inputs. Dropped for copies beside the driver.

Release 2.2
~~~~~~~~~~~

``make l2s-flow`` at 7 threads in the working tree; after a comment edit in
``flow/clock_slew.tcl``, ``make handoff-check`` rebuilt the layout from commit
552ca1c, in the same three rounds and to the same final DEF, byte for byte:

===== ====================================================================================================
Round Measurement and edits
===== ====================================================================================================
1     routed stage: 8 nets over 44 ps, worst 53.3 ps at ``u_stokes.u_ram_s0_p0.u_gate.u_icg/CLK``;
      3 drivers one size up, 4 copies, 1 repeater (77.6 um to ``clkbuf_leaf_1_core_clk``); 19 trunk pieces
      routed, none left off M5/M6; 0 router markers
2     1 net over, 47.7 ps (``clknet_5_10_0_core_clk``, whose driver round 1 had taken to ``BUFx24``); a copy
      for 7 of its 14 loads; 0 markers
3     no tree pin over 44 ps; the clock port 44.90 ps (its net is the driver's outside, and left)
===== ====================================================================================================

The routed repair then met the flow's margins (+15.3 ps setup at SS, +10.6 ps
hold at FF, on the layout tool's extraction), and the final DEF is
``48d9f448``. On it:

- own checks, all passed (``make l2s-own-checks``): ``clock_slew`` 44.901642 ps
  at the clock port at SS, every tree pin under 44 ps at SS, 40.28 ps at TT,
  41.55 ps at FF; ``clock_trunk`` 243 of 243 trunk nets on M5 and M6, so the
  trunk row that was open for Release 2.2 is closed; core_clk insertion
  377.8 ps and skew 48.6 ps at SS (the repeater's leaf is the latest), ctrl_clk
  395.5 ps against its 440 ps cap; aged setup +19.6 ps and aged hold +11.7 ps at
  SS and FF, unaged hold +13.9 ps; mean core_clk arrival +1.9 / +0.6 / -0.4 ps
  from Release 2.0's at SS / TT / FF; SLVT 1.9%; every one of 159,187 design
  cells within 10 um of a spare cluster;
- the whole sign-off of ``signoff/efi_slice_l2_spare.toml`` with ``--record``:
  SIGNOFF PASS, 28 groups; setup +7.3 ps (func at SS), hold +10.1 ps (FF),
  181.5 mW, drop 0.87% VDD (6.09 mV) and 0.93% VSS (6.54 mV); its ``electrical``
  check read the slowest data pin at 65.4 ps against 75 ps and, as before, no
  clock-path limit (excerpt ``runs/signoff_l2_spare_clock_slew.txt``);
- ``make l2s-equiv``: EQUIVALENT to the patched RTL;
- ``make handoff HANDOFF_RELEASE=2.2`` and ``make handoff-check``: PASS, every
  view read back (``doc/handoff/efi_slice_l2_r2_handoff_check.txt``); the clock
  port reads 44.901642 ps with ``BUFx2_ASAP7_75t_R`` on the sign-off's
  ``SS.spef`` and 45.077 ps on the hand-off SPEF (0.100 against 0.075 fF of port
  wire), as for the earlier releases (``make handoff-port-slew``);
- ``make l2s-metal-trial``: revision bit 0 set by metal alone, 1 net rerouted,
  the sign-off's ``frozen`` 7 of 7 items with 0 changes;
- ``make l2s-sdf-bench`` at SS and at FF: ``core_reset,crossing`` and
  ``registers`` passed on the routed netlist with the layout's delays (every one
  of 160,899 cells annotated, 5 of 342,143 wire delays left unapplied).

Setup at SS fell from +15.9 to +7.3 ps against the previous layout, above the
+5 ps that a metal revision must keep; the repeater and copies move their
leaves' clocks by a few ps, and the routed repair, which aims at +14 ps on the
flow's extraction, read the paths faster than sign-off.

Releases 1.0 to 2.1
-------------------

A run of the sign-off configurations on a clean checkout of commit b878241
still found the released layouts' pins over the limit (the same items and
figures as above). Since commit 486a29d the stage runs on every layout
(``CLOCK_SLEW`` defaults to 1; ``CLOCK_SLEW=`` leaves it out, and Release
1.0's layout rebuilt so is its released final DEF ``fa9d8fb1`` byte for byte).
The layouts below were built in the working tree, Release 1.0 and ECO 1 at 8
threads and Releases 2.0 and 2.1 at 7, from the same synthesis, floorplan,
tree and routing as the released ones.

========================= =================================================================================
Layout                    Rounds of the clock slew stage
========================= =================================================================================
Release 1.0 (and ECO 1)   1: ``clknet_6_31__f_core_clk`` (49.4 ps at ``u_stokes_u_ram_s0_p1_u_macro_clock_buffer/A``),
                          a copy of its ``BUFx24`` for 5 of 11 loads; the copy's trunk piece strayed once, and
                          1,195 signal nets near its pins were routed again after it. 2: the copy's input read
                          54.5 ps, its driver ``clkbuf_5_5_0_core_clk`` one size up to ``BUFx24`` (573 nets
                          cleared around a straying piece). 3: still 49.7 ps, a copy of that driver for 3 of 6
                          loads. 4: none over 44 ps. 0 router markers in every round
Release 2.0               1: 4 nets; ``clkbuf_3_0__f__021317_`` (47.9 ps) moved 37.7 um, halfway towards its
                          driver, at ``BUFx24``, and copies for three more nets. 2: none over
Release 2.1               1: a copy of ``clkbuf_0__021362_`` for 4 of its 8 leaves (50.1 ps at
                          ``clkbuf_leaf_1__021362_/A``), and ``clkbuf_7_2_0_core_clk`` one size up. 2: the clock
                          gate ``u_ingest.u_mask_gate.u_icg`` now drove two ``BUFx24`` and read 76.4 ps at the
                          copy's input; the stage stopped there, since it handled only tree buffers as drivers.
                          Since commit 486a29d a gate that drives a net over the target goes one size up
                          (``ICGx1`` to ``ICGx2`` here). 3: none over
========================= =================================================================================

Port budgets of the routed repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's first layout with the stage (its final DEF was not kept)
failed the flow's slack check at -3.7 ps (``u_clock_reset.core_rst`` to
``s_axis_tready``), and ``signoff run --only slack,electrical`` failed it:

.. code-block:: text

   FAIL  slack        71 of 72 items passed, 379 s
         fail setup/func/SS: -0.007402 ns (at least 0), s_axis_tdata[1] to u_ingest.head_data[1]$_DFFE_PP_/D;
         11 of 31208 endpoints miss, by 0.06173 ns in all

The tree's arrivals had hardly moved (mean core_clk arrival 0.25 ps earlier,
no sink by more than 5 ps), but the routed repair had placed 1,012 hold
buffers where the released layout has 868, several on the input paths of
``s_axis_tdata`` and ``m_axis_tready``. Each port budget counts from the
register whose clock arrives nearest the mean (``at_mean_arrival`` of the
sign-off command's constraint helper). The constraints pick that register when
they are read, and the routed repair read them before any wire was loaded, so
its register lay 10 ps (with the stage) or 27 ps (released layout) after the
mean on the routed wires, while sign-off picks one at the mean on its own
extraction (``u_col_fft_x.out_pair[1]`` at SS). Since commit 9674702 the
routed repair, and ECO 1's routing, read the port files again once the wires
are extracted (``flow/port_budgets.tcl``). Release 1.0 then took 687 hold
buffers and passed the same check at +6.3 ps setup and +5.7 ps hold. Release
2.2 keeps the budgets picked on the unrouted tree
(``eco_port_budgets_routed 0``), so that its judged layout, ``f508a2a8``,
stays as it is; it rebuilt byte for byte.

ECO 1 on the new layout
~~~~~~~~~~~~~~~~~~~~~~~

ECO 1's patch (2 gates, 5 nets) applied to the new Release 1.0 layout as it
is, but its routing stage repaired again: the routed repair had left +1.6 ps
of setup on the flow's extraction, under the 8 ps at which ECO 1's routing
starts a repair. That repair changed no cell, yet placed and routed again, and
a whole sign-off of ``signoff/efi_slice_eco1.toml`` failed one goal:

.. code-block:: text

   FAIL  goals        6 of 7 items passed, 0 s
         fail nets_rerouted: 43 (at most 5)

Since commit 5fd1a5f the stage repairs only below the slack that the routed
repair left (when that is under the margin), which left 6 nets rerouted: the
router had moved one untouched neighbour, ``_015205_``. The 10,531 signal nets
with a wire within 5 um of a touched net's pins are now held with the trunk
while the five touched nets route, and exactly those five change (final DEF
``a1deb371``; ``signoff run --only frozen,goals`` read 6 before this hold).

Results
~~~~~~~

========================================= ============= ============= ============= =============
Figure (limit)                            1.0           ECO 1         2.0           2.1
========================================= ============= ============= ============= =============
final DEF                                 ``72128033``  ``a1deb371``  ``aeae3a4b``  ``4d8bee3e``
worst tree pin at SS, port net apart (45) 43.82 ps      43.82 ps      43.49 ps      43.74 ps
worst tree pin at TT / FF (45)            41.21 / 41.16 41.21 / 41.16 41.47 / 42.27 40.93 / 41.07
core_clk insertion / skew at SS (380/60)  379.7 / 45.2  379.7 / 45.2  372.8 / 32.5  374.6 / 46.2
ctrl_clk insertion at SS (450)            431.0         431.0         428.0         456.2, over
aged setup at SS / aged hold (0)          +6.3 / +5.7   +6.3 / +5.7   +7.5 / +12.9  +8.3 / +5.8
trunk nets on M5 and M6                   140 of 140    140 of 140    216 of 216    224 of 224
equivalence to the RTL                    EQUIVALENT    EQUIVALENT    EQUIVALENT    EQUIVALENT
sign-off setup / hold (ps)                +6.3 / +5.7   +6.3 / +5.7   +7.5 / +10.0  +3.7 / +12.0
whole sign-off                            PASS, 28      PASS, 29      PASS, 28      PASS, 28
========================================= ============= ============= ============= =============

The own checks ran with ``make own-checks`` and each configuration's options,
as ``make signoff`` runs them. Release 2.1's ctrl_clk insertion stays over its 450 ps cap, as on
its released layout (456.1 ps), since the stage strengthens only nets over the
slew target and none of the ctrl_clk tree was. No hand-off views were written
from these layouts. The equivalence proofs are those of ``make equiv``,
``make eco1-equiv``, ``make l2-equiv`` and ``make l2p-equiv``; the sign-off
figures are from whole runs with ``--record`` (excerpt
``runs/signoff_clock_slew_all.txt``).
