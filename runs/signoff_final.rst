Final layout and whole sign-off run
===================================

The slice was rebuilt from synthesis to GDS with ``make flow`` (8 threads, about 5 minutes) after the last RTL
change, and ``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command whole, then the own checks. This
record gives the causes and fixes of the misses that the first whole run and the second layout round had left,
and the result on the final layout. The RTL is that of commit f22e1f6 and the flow that of commit 712fd8c.

Routed timing read the wrong wires
----------------------------------

The layout tool's extraction reaches its timer only through a SPEF file. The routing and routed-repair stages
extracted the wires but never wrote and read the file, so every slack that they called extracted was in fact
the global-route estimate, and the routed repair worked on placement estimates. That was the 32 ps that the
repair seemed to lose. Both stages now write the SPEF and read it back. On one layout the flow then read
+3.3 ps of setup at SS where the sign-off slack check read +6.9 ps, and the routed layout needed no repair.

Reset crossing and unread inputs
--------------------------------

``rst_n`` reached the AXI4-Lite and stream handshake logic through the port enables. The enables now come from
the second stage of each domain's synchronizer, which ``rst_n`` sets asynchronously, so the ports still close
at once. The crossing check then found the divider's phase set reading the synchronizer's first stage. The
divider now takes the release from the second stage and a copy of it one edge later, and the ctrl synchronizer
waits for that same edge. A first bench run showed why the second part is needed: with the ctrl release still
taken from the second stage, a ctrl edge before the phase set released the ctrl domain two edges early in one
divider phase. The release sequence moves one core edge later (specification, section Release sequence). The
byte-offset address bits have an ``unread_input`` entry.

Clock port slew
---------------

The port read 45.1 ps at SS. The router laid wire over the whole 0.8 um pin, and the pin buffer stood 1.16 um
from the die edge. The south core margin is now one row and the pin 0.42 um long::

    before  core_clk net: wire 0.1115 fF, pin 0.3096 fF     clock_slew: 45.1 ps  core_clk (port)
    after                                                   clock_slew: 44.8 ps  core_clk (port)

ctrl_clk insertion and macro branches
-------------------------------------

The tree builder put a BUFx24 on the one-sink net between the divider's buffer and the clock mux, and ctrl_clk
read 457 ps at SS against 450. The clock stage takes it out. Four macro buffers hung on one branch raised that
branch to 47.4 ps of slew, so a branch now takes at most three. Three trial layouts decided the limit (rows
``trial-macros-*`` and ``trial-branch-upsize`` in the run table):

================================== ================== ==========================
Macro buffers                      Setup, flow (ps)   Worst clock slew, own (ps)
================================== ================== ==========================
nearest branch (up to four)        +1.2               47.4
at most two a branch               -26.3              not measured
at most three a branch             +2.2               44.8
nearest, branch driver resized     -6.0               44.8
================================== ================== ==========================

Input path into ingest
----------------------

``s_axis_tvalid`` to ``u_ingest.port_pos[5]`` read -5.6 ps in the sign-off slack check. The handshake ran
through five gates of the frame logic. The next state is now formed from the held state and ``s_axis_tlast``,
and the handshake only selects it. The logic is unchanged and the path left the worst list.

Trunk rule
----------

The trunk rule doubled the width on M5 and M6, which their width tables do not allow. It now doubles the
spacing only. It made no difference to the trunk nets that leave M5 and M6: the global routes keep them on
M5 and M6 (read from the router's guide file), and the detailed router moves them, also when it routes them
first with and without timing.

Whole run
---------

The whole run on the final layout ended::

    SIGNOFF FAIL efi_slice (not signed off): 26 passed; failed: ir; open: goals; not applicable: frozen,
    antenna, rebuilt, levels, faults, record
    error drop/VDD: power.sources: ['M9', 17.146, 30.13] lies on no wire of VDD
    figures: ... power_mw=189.88 period_ns=0.714 setup_slack_ns=0.00648 hold_slack_ns=0.010522
             timed_endpoints=94206 exceptions=7 excepted_endpoints=0

The drop analysis still had the pad positions of the earlier die, 0.81 um taller, and the own
``bump_sources`` check failed on the same mismatch. The positions were written again from the final DEF, and
the run was repeated (next section). Every other group passed, slack among them: +6.5 ps of setup and
+10.5 ps of hold, worst over ``func``, ``shift`` and ``capture`` at SS and FF. The goal row stays open, since
the frame period of 1,024 cycles at L = 1 is twice the 512 that the limit states for L = 2.

Own checks on the same layout::

    scan_shift: PASS (14488 flops shifted through 16 chains)
    reset_unknowns: PASS (no control output unknown after reset)
    clock_latency: PASS (insertion and skew within their caps at SS, TT, FF)
    clock_slew: PASS (143955 pin slews in 9 corners and modes within 45 ps)
    clock_trunk: FAIL (16 faults)
    unaged_hold: PASS (unaged hold met in every mode at SS and FF)
    slvt_share: PASS (SLVT 0.0% of 106985 cells, limit 25%)
    outline: FAIL (1 faults)
    bump_sources: FAIL (2 faults)

============================== ===================== ======================
Figure                         First whole run       Final layout
============================== ===================== ======================
Setup WNS, SS (ps)             -64.0                 +6.5
Hold WNS, every mode (ps)      -12.5                 +10.5
core_clk insertion, SS (ps)    n/a                   370.1 (skew 25.5)
ctrl_clk insertion, SS (ps)    n/a                   412.9
Worst clock slew, SS (ps)      n/a                   44.8 (port)
Trunk nets off M5 and M6       n/a                   16 of 148
Failed groups                  6                     ir (pad positions)
============================== ===================== ======================

Repeated run
------------

The repeated whole run (``make signoff SIGNOFF_FLAGS=--record``, 15 minutes for the command and 3 for the
own checks) ended::

    SIGNOFF OPEN efi_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 874 s
    drop/VDD: 1.2937 % (at most 2), 9.06 mV;  drop/VSS: 1.4369 % (at most 2), 10.1 mV
    power: 189.9 mW on the run test=workload, mode func, corner TT
    mutants: 28 of 30 caught (93.3%), control 18 of 20 (90%);  coverage: lines 98.8%, branches 96.4%
    setup_slack_ns=0.00648 hold_slack_ns=0.010522 placed_cells=106985 utilisation_pct=70.7

The own checks gave the same results as above, but ``bump_sources``, which passed. runs/signoff.csv holds
this run's figures.

Four mutants survived. Each was read against the RTL and run through all 12 bench runs on an instrumented
copy, and none can change what the slice does, so no test can catch them:

- ``u_stokes.sum[263]`` stuck at 0 as the negative clip condition (stokes, line 411). This bit is the sign of
  Stokes I in the even half. I is a sum of squares, its stored value never falls below zero, and the negative
  clip cannot occur on that lane.
- Bit 28 of the corner-turn capture register inverted at its input (corner_turn, line 227). The bit belongs to
  the odd row's half, which is read one edge after the load, when the mutant has flipped it back. Two loads in
  a row never happen, because fetches come only on even rows.
- ``core_rst`` stuck at 0 in ``u_image_out.landing`` (image_out, line 123). The read enable is cleared by the
  same reset, so ``landing`` empties itself within three edges, and the buffer writes it causes are
  overwritten before they are read. ``core_rst`` lasts at least 10 edges.
- ``u_corner_turn_x.wr_store`` stuck at 1 (corner_turn, line 73). The extra writes land on addresses that the
  odd-row block overwrites at once, on addresses of idle pairs that are never read, or in the other buffer
  after its last read (position 1006 of 1019).

The same study found a gap in the bench: it never drives an accumulator into negative saturation. Q, U and V
can reach it (a coefficient set with Y' = -X' sends U to -I within 517 frames), at about 2.3 s more a bench
run. The saturation run now drives U of pixel 0 to -I with a coefficient set e (Y' = -X', 521 frames, about
1 s more) and checks the clipped image against the model. Negative saturation of Q and V is still not
simulated. The whole sign-off run above was made before this bench change; the lock, design, bench and
coverage checks passed again after it.

What is open
------------

- The bench does not reach negative saturation of Q or V (see above).
- Sixteen of 148 trunk nets carry wire off M5 and M6 (340 um on M7 in all, the longest run 63.6 um). The cause
  is the detailed router, which leaves the global routes in the crowded macro channels. One more trial gave
  the trunk rule twenty times the M7 spacing: M7 trunk wire fell from 340 to 183 um, but the same 16 nets
  still left M5 and M6 (M4 rose from 126 to 151 um) and setup fell to +0.3 ps in the flow, so it was not
  kept. Not tried: blockages for signals on M5 in the channels, or routing the trunk in a session of its own
  before the signals.
- The outline is 1.79:1 against about 2:1 (specification, section Floorplan).
- The placed layout reads -79.7 ps of setup with ideal clocks (``u_stokes.product`` to ``u_stokes.scaled``,
  through a full adder that placement left with 188 ps), against -36 ps. Repair after the tree met it.
- The frame period goal (512 cycles) is stated for L = 2, and the slice is built at L = 1.
- The sign-off command's comparison of the final netlist with the RTL (``rtl``) passed with a note that 385 of
  45,958 compare points, bits of the column transform's twiddle products, rest on 20,000 random cycles and not
  on a proof. The equivalence checker's run in CI (``make equiv``) proves the whole netlist.
