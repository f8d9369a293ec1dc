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

Released layouts
----------------

Releases 1.0, 1.1, 2.0 and 2.1 do not take the stage. They were signed off and
handed to integration under their cell names (``efi_slice``, ``efi_slice_l2``,
``efi_slice_l2_r1``), and a different layout under one of those names would bind
silently in a library; a fix is a new release with a name of its own. Their
final DEFs stay ``fa9d8fb1``, ``40b219b6``, ``d289aed9`` and ``c44ac98e`` byte for
byte, rebuilt from commit a04cf98 (1.0 and 1.1 in a clean-clone CI run, 2.0 and
2.1 in the working tree) with the routed repair's new choice of its source stage, and the
misses in the table above stand as known issues in the README.
