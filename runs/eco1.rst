ECO 1: CLIP only from accumulated frames
========================================

ECO 1 is a functional change made on the signed-off layout of Release 1.0. It leaves every placed cell, the clock
tree and all but five nets as they were, and adds two gates. Release 1.1 is the patched layout.

Cause
-----

In Release 1.0 the correction registers a clip pulse for every valid pair that it clips, and the pulse sets the
sticky CLIP bit whatever happens to the frame afterwards. Every frame passes the correction, also one that the
Stokes unit then drops. After reset the coefficient macros hold their power-up contents, and the frames taken
while the slice is still disabled are corrected with them, so CLIP could be set by a set that was never loaded.
The user had to clear ERROR after the first swap (DR-24), and the four-state bench read CLIP as unknown in 10 of
its 12 runs for the same reason (``runs/four_state_bench.rst``).

Change
------

The RTL patch ``eco/rtl.patch`` gates the clip pulse with the tag of the pair's frame::

    assign clip_counted = step_tag[DEPTH-1][TAG_ACCUM] && !step_tag[DEPTH-1][TAG_VOID];
    clipped <= step_valid[DEPTH-1] && clip_counted && lane_clip != '0;

The tag at that step belongs to the pair whose clip is being registered, so CLIP keeps its cycle: it is set one
core cycle after the correction passes the clipped pair on. A frame taken while the slice is disabled or waiting
for a sync (accum clear) and a void frame report no clip. The tag is held for a whole frame from the corner-turn
buffer on, and the patch adds an assertion in the Stokes unit that every pair after the first carries the tag of
its frame's first pair. It never fired in the bench at either size.

The bench patch ``eco/tb.patch`` adds to the ``saturation`` run four cases with the clipping set d, each from
clear errors: frame 3 taken while disabled, taken while enabled and waiting for a sync, accumulated in an
integration of three, and carried whole in two long (void) frames, first and last of an integration. ERROR must
read 0, 0, CLIP and LONG_FRAME alone, as the bench's model gives them. On the released RTL the first, second and
fourth cases fail, at L = 1 and at L = 2::

    ERROR cycle 553192 saturation: ERROR = 00000008 after frame 3 of set d taken while disabled, expected 00000000
    ERROR cycle 556040 saturation: ERROR = 00000008 after frame 3 of set d taken while waiting for a sync, expected 00000000
    ERROR cycle 566720 saturation: ERROR = 00000028 after frame 3 of set d in void frames, expected 00000020

Layout
------

The released netlist forms the clip register's input as ``(A1 | A2) & B`` in an OA21 (``remap58897``), where B is
the pair's valid bit, cleared by reset. B reaches the OA21 through a chain of four inverters from the step_valid
register, and the tag flops of the same step lie about 70 um from that chain. A single AND3 in front of the clip
register took 51 ps of setup from the clip path (31.1 ps became -19.7 ps in the flow's timing), and the repair that
followed changed nothing but took the wires off 400 nets. One AND3 on B, by the OA21, left an inverter and a flop
output each driving about 118 um, and the sign-off command's ``electrical`` check read 229 ps of slew at SS on the
gate's input, against the limit of 75 ps. The patch was therefore made with two gates:

=================  =====================  ==================  ==================================================
Cell               Master                 Place (um)          Connections
=================  =====================  ==================  ==================================================
``eco1_clip_tag``  AND2x4_ASAP7_75t_L     (226.638, 136.350)  A accum (``_023015_``), B not void (``_003621_``),
                                                              Y ``eco1_clip_counted``
``eco1_clip_gate`` AND2x2_ASAP7_75t_L     (210.492, 92.070)   A valid (``net13846``), B ``eco1_clip_counted``,
                                                              Y ``eco1_clip_valid`` into ``rebuffer34575/A``
=================  =====================  ==================  ==================================================

The tag gate stands by the tag flops, so that their weak outputs drive a few microns, and drives the long net.
The valid gate stands by its load at the head of the valid chain, on the last net of the chain that carries B
itself and feeds nothing else (``net13846``; the net before it also feeds step_valid[6]). Each gate took the
place of the fillers nearest its point, eight fillers in all, and was legalized with every other cell locked; it
did not move. No cell was resized or moved, no filler was put back, and no repair was needed.

The ECO runs as three stages of its own in ``build/efi_slice_eco1``, each on the database of the stage before:
``edit`` (``eco/edit.tcl``) finds the nets and the room, adds and places the gates and routes the touched nets
globally, ``route`` (``eco/route.tcl``) routes them in detail with the clock trunk held as special wires, times
the extracted layout and repairs only below the routed repair's margins, and ``finish`` (``eco/finish.tcl``)
fills and writes the netlist, from which the GDS is streamed as for the release. ``make eco1`` runs them in
about a minute and a half, and ``make ci`` runs them on the layout that CI has just built.

The nets that were rerouted are the five whose pins changed:

=====================  ==========================================  =========  ================  ==============
Net                    Pins                                        Pins now   Slew at SS (ps)   Setup (ps)
=====================  ==========================================  =========  ================  ==============
``net13846``           rebuffer13846/Y to eco1_clip_gate/A         2          44.1              305.6
``eco1_clip_valid``    eco1_clip_gate/Y to rebuffer34575/A         2          25.8              305.6
``eco1_clip_counted``  eco1_clip_tag/Y to eco1_clip_gate/B         2          47.4              367.2
``_023015_``           accum inverter, step_tag[25]/D, tag gate    3          42.3              367.2
``_003621_``           step_tag[23]/QN, its inverter, tag gate     3          48.3              383.9
=====================  ==========================================  =========  ================  ==============

The slews and slacks are the flow's, on its own extraction (``build/efi_slice_eco1/route/touched_nets.txt``).

Before and after
----------------

Both columns come from the Release 1.1 run (``runs/release_1_1.rst``), which built Release 1.0 from synthesis to
GDS, patched it, and signed off both layouts. The Release 1.0 layout of that run is byte for byte the one of its
own release run. Setup and hold are the sign-off command's, the aged and unaged figures and the clock figures
the own checks'.

======================================== ===================== =====================
Figure                                   Release 1.0           Release 1.1 (ECO 1)
======================================== ===================== =====================
Setup, func at SS / FF (ps)              +14.0 / +150.1        +14.0 / +150.1
Setup, shift at SS / FF (ps)             +6,466.4 / +6,708.1   +6,466.4 / +6,708.1
Setup, capture at SS / FF (ps)           +6,466.4 / +6,708.1   +6,466.4 / +6,708.1
Hold, func at SS / FF (ps)               +29.9 / +8.9          +29.9 / +8.9
Hold, shift at SS / FF (ps)              +29.9 / +8.9          +29.9 / +8.9
Hold, capture at SS / FF (ps)            +29.9 / +8.9          +29.9 / +8.9
Aged setup / hold, worst (ps)            +12.5 / +9.4          +12.5 / +9.4
Unaged hold, worst (ps)                  +10.4                 +10.4
core_clk insertion / skew at SS (ps)     373.1 / 47.7          373.1 / 47.7
core_clk insertion / skew at FF (ps)     224.5 / 40.6          224.5 / 40.6
ctrl_clk insertion / skew at SS (ps)     424.3 / 19.4          424.3 / 19.4
Clock slew, worst (ps)                   44.9 (the port)       44.9 (the port)
Trunk on M5 and M6                       124 of 124 nets       124 of 124 nets
IR drop, VDD / VSS                       1.76% / 1.68%         1.76% / 1.68%
Power (mW)                               191.83                191.83
Router / DRC violations                  0 / 0                 0 / 0
Die area (um2)                           52,549                52,549
Cell area (um2)                          14,115.50             14,115.73
Placed instances                         108,709               108,711
Wire length (um)                         577,413               577,494
======================================== ===================== =====================

The sign-off command's ``frozen`` check compared the patched layout with the released final DEF and found no
change in ports, netlist, placement, clock tree, pins, pin order or outline beyond the three cells that
``[frozen] except`` lists (the two gates and ``rebuffer34575``, whose input now comes from the valid gate). Its
figures met the targets that the configuration sets:

============================ ========= ===========
Figure                       Target    Measured
============================ ========= ===========
``cells_added``              2         2
``cells_removed``            0         0
``cells_resized``            0         0
``cells_moved``              0         0
``nets_rerouted``            5         5
============================ ========= ===========

The targets were first written for one AND3, counting the fillers under it (two cells added, six removed), and
then for one cell and four nets once a ``frozen`` run showed that fillers are not counted as cells. The first
whole sign-off run of that version failed ``electrical`` on the slew above, and the targets were rewritten for
the two-gate patch before its first sign-off run. The eight fillers that the gates replaced appear in no
figure.

Checks
------

- The patched layout passed the sign-off command with its own configuration, 29 groups, and every own check.
- ``make eco1-equiv`` proved its netlist equal to the patched RTL in 25 s. The sign-off command's ``equiv`` check
  proved it equal to the patched synthesis, register by register, and ``rtl`` to the patched RTL, with 401 of
  45,958 compare points left to 20,000 random cycles.
- The patched bench passed at L = 1 and L = 2 in the two-state simulator, at gate level from three random starts
  and from all ones, and at both sizes in the four-state simulator (12 of 12 each). Mutants of the patched RTL:
  28 of 30 and 18 of 20, coverage 99.0% of lines and 96.7% of branches.

Not done or not judged
----------------------

- The ECO script finds its nets by structure in the released database, and stops if the structure differs.
  It serves this database only, and a rebuilt Release 1.0 that came out otherwise would need it revised.
- A frame of an integration that is discarded later has been accumulated by then, and a clip in it still sets
  CLIP (the specification, section Correction).
- The ID register reads version 1 in both releases, so software cannot tell them apart.
- The sign-off DRC read 113 of the die's 561 windows. The window set is the command's own, and whether it held
  the two gates was not checked.
