Closure: trunk on M5 and M6, 2:1 outline and the whole sign-off
===============================================================

The final layout of the first pass (flow of 712fd8c) ended the whole sign-off run at SIGNOFF OPEN: the throughput
goal stood open, 16 of 148 trunk nets left M5 and M6, the outline was 1.79:1, and placement left -79.7 ps. This
record gives the cause and the fix of each class, and the result of the release run, which rebuilt everything
from a clean clone of commit 84e244f into an empty build folder at 8 threads (``runs/release_1_0.rst``).

Throughput goal
---------------

The locked goal is now 1,024 cycles a frame, stated for L = 1, which the trial synthesis set. The bench's
workload measures 1,024, and the goal passes. The pending row is gone.

Trunk on M5 and M6
------------------

Routed among the signals, the trunk nets kept their M5/M6 global routes only where the tracks were free. In the
macro channels signal wires held them, and the detailed router moved 16 nets onto M7 (340 um) and M4 (126 um).
Routing the trunk first within the same call, a narrower rule and a wide M7 spacing had not changed that count.
The route stage now routes the trunk in calls of its own:

1. Every other net is hidden, and the trunk is routed alone. With M2 to M6 open, no wire went to M7, but 15
   nets kept M4 wires of up to 5.6 um, where the router joined two leaf buffers in one row on M4 rather than
   climb to M5. Routing them through windows in a full M2 to M4 blockage joined the pins (0 stray wires) but
   left the blockage in violation at 1.8 million places and took 8 minutes, so it was not kept.
2. The trunk is routed between M5 and M6, and a net that still has a wire longer than the 1 um stack reach on
   M2 to M4 is routed again with those layers blocked within 1.5 um of that wire, outside 0.25 um windows over
   its pins. In a probe on the routed database of f285f62, with the trunk's wires taken off, the first call left
   3 such nets; in the route stage itself, from that database's clock tree and on floorplan a, it left none.
3. The trunk's wires are copied to special wires, the trunk nets are marked special, and the signals are
   routed around them. The routed repair holds the trunk the same way. The trunk nets then get their own
   wires back.

What counts as a via stack did not change.

======================================= =============== ==============
Trunk wire (own ``clock_trunk``)        712fd8c         84e244f
======================================= =============== ==============
Trunk nets, off M5/M6 beyond 1 um       16 of 148       0 of 124
M7                                      340.3 um        none
M4                                      125.8 um        40.1 um   
M5 / M6                                 2636 / 2952 um  2514 / 2684 um
======================================= =============== ==============

Outline
-------

Two 2:1 floorplans at 63% were derived and judged at placement and global route against the bands
(``runs/outline_trials.rst``). Trial a, with the corner-turn macros in rows of their own and the coefficient
and plane macros as pinwheels, gave -35.9 ps placed and +1.4 ps on the repaired global routes, against -79.7
and -0.5 ps for the bands. Trial b lost 214 ps at the ingest. Trial a's full layout closed at +0.5 ps with 0
router violations and its clock within the caps, so the slice is now built on it. The specification's section
Floorplan derives it.

Placement
---------

The path ``u_stokes.product[0][5][4]`` to ``u_stokes.scaled[0][2][20]`` read 188 ps in one full adder. Setup
repair had rebuilt that adder's cone and put it over the plane macro ``u_stokes.u_ram_s1_p0``; legalization
moved it 17 um west to the macro's edge, away from its load, and left 36 um of wire and 240 ps of slew on its
output. Placement now legalizes and repairs a second time from legal positions. On the bands that took placed
setup from -79.7 to -25.8 ps, and on floorplan a it is +16.3 ps.

Clock after the move
--------------------

On floorplan a the first layout (flow of 800ddff) passed insertion and skew, but one branch that took two plane
macro buffers, ``clknet_6_31__f_core_clk`` (76 um, 11 loads), reached 46.0 ps of clock slew at SS, and the own
aged timing read -1.3 ps at ``u_ingest.port_pos[4]`` where the flow had read +0.5 ps. The seven branches that
take macro buffers are now driven by BUFx24, which loads the net above no more than BUFx16f, and the routed
repair starts below an 8 ps setup margin.

Bench start state
-----------------

The release run's gate-level simulation failed every run with the third random start state: ``unexpected
abort beat at pixel 0`` in cycle 1. The bench starts with ``rst_n`` high, and its port monitor counted the image
beat that the random start state showed before the first reset. The monitor now counts stream handshakes only
from the first edge that sees ``rst_n`` low, as its port checks already did. The netlist was not changed.

Before and after
----------------

=================================== ===================== =====================
Figure                              712fd8c (first pass)  84e244f
=================================== ===================== =====================
Die                                 306.45 x 171.45 um    323.84 x 162.27 um
Aspect, starting utilization        1.79:1, 63.0%         1.996:1, 63.0%
Placed setup (flow)                 -79.7 ps              +16.3 ps
Setup, every mode (sign-off)        +6.5 ps               +14.0 ps
Hold, every mode (sign-off)         +10.5 ps              +8.9 ps
Aged setup / hold (own)             not reported          +12.5 / +9.4 ps
core_clk insertion / skew at SS     370.1 / 25.5 ps       373.1 / 47.7 ps
ctrl_clk insertion at SS            412.9 ps              424.3 ps
Worst clock slew                    44.8 ps               44.9 ps (the clock port)
Trunk nets off M5/M6                16 of 148             0 of 124
IR drop, worst rail                 1.44%                 1.76% (VDD)
Power                               189.9 mW              191.8 mW
Whole sign-off                      SIGNOFF OPEN          SIGNOFF PASS
=================================== ===================== =====================

Report lines
------------

From the release run's sign-off and own checks::

    PASS  slack        72 of 72 items passed, 593 s
    PASS  gatesim      24 of 24 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1135 s
    PASS  drc          3 of 3 items passed, 1241 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS efi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_latency: SS     core_clk  13975     16     325.4     373.1    47.7
    clock_latency: SS     ctrl_clk    532      0     404.9     424.3    19.4
    clock_slew: func at SS: 15733 pins, worst 44.9 ps at core_clk, 0 over
    clock_trunk: PASS (124 trunk nets on M5 and M6 apart from via stacks)
    aged_timing: PASS (aged setup and hold and unaged hold met in every mode at SS and FF)
    outline: PASS (1.996:1 die of 52549 um2, 63.0% at the start)
    own checks PASS

The grade's two reports stand in full in ``runs/grade_aged_timing.txt`` and ``runs/grade_clock_trunk.txt``.
Nothing is left in ``signoff/pending``.
