Layouts of Release 2.2
======================

Release 2.2 adds 124 spare clusters (1,854 cells, 173 um\ :sup:`2`) and the 16
revision tie cells to Release 2.1, on its floorplan. The spares went in first
as planned, and the margins for a metal change, the drop-in arrival and the
clock slew were then closed in the order that the layouts showed them. Every
run below is ``make l2s-cts`` or ``make l2s-finish`` in the working tree at 7
threads; the figures at the tree stage are the flow's own (``clocks:`` lines),
and those of routed layouts the own checks'.

Spares and the ctrl_clk source
------------------------------

The first tree with the spares, the ctrl_clk source moved among the register
file, a core_clk flop in every cluster and a ctrl_clk flop in every cluster of
the register column read 410.7 ps of core_clk insertion and 514.7 ps of
ctrl_clk at the tree stage, against 370.8 and 423.7 ps for Release 2.1. The
core_clk trunk ran north to the clock mux's core_clk input beside the moved
source and came back south, and the ctrl_clk tree reached spare flops down the
whole height of the register column.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - core_clk / ctrl_clk at the tree stage
     - Outcome
   * - 1
     - spares as planned, ctrl_clk source among its registers
     - 410.7 / 514.7 ps
     - core trunk drawn north, ctrl tree over the column
   * - 2
     - no flops in the channel clusters, ctrl flops only within 45 um of the register file, the mux's
       core_clk input on the divider's clock
     - 370.3 / 558.1 ps
     - the builder held the ctrl tree back 91 ps for hold on core-to-ctrl paths (CTS-0957)
   * - 3
     - no tree waits for another
     - 370.3 / 489.7 ps
     - the divider's feed through three BUFx4 stages took 126 ps
   * - 4
     - BUFx24 stages on the divider's feed
     - 373.0 / 475.3 ps
     - the feed costs what the haul it replaces cost; the move was dropped
   * - 5
     - source back at the pin, each ctrl_clk gate lifted one level
     - 365.3 / 427.2 ps
     - one net then loads twelve gates, and the gates came later; dropped
   * - 6
     - source at the pin, its four cells SLVT after the tree
     - 354.8 / 400.8 ps
     - kept

Routed, run 6 gave ctrl_clk 403.7 ps at SS and setup well over +5 ps, but its
mean core_clk arrival was 12.3, 11.0 and 10.5 ps early at SS, TT and FF
against Release 2.0, and the flow's extraction read 34 clock pins over 45 ps,
up to 61 ps.

Arrival and clock slew
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result (own checks, SS)
   * - 7
     - the builder's slew aim 24 ps instead of 30
     - core_clk insertion 385.3 ps, over its 380 ps; two pins still over 45 ps; dropped
   * - 8
     - a BUFx12f in front of the core_clk root, and routed tree nets over 42 ps split with copies of
       their drivers at the far loads
     - 117.6 ps at a copy fed by a weak clock gate; dropped
   * - 9
     - the delay buffer alone
     - mean +0.8 / -0.9 / -2.0 ps; 7 pins over, up to 51.8 ps, below the ingest's mask gate and on a tap
       that took three macro gates
   * - 10
     - gated roots over 40 um shared by a second buffer
     - 73.3 ps at the gate's output, an ICGx1 driving two BUFx24
   * - 11
     - those gates take an ICGx3
     - 5 pins over: the tap (45.7 ps) and the clock port (45.15 ps)
   * - 12
     - taps sized by span as well as reach; the pin buffer's row kept clear
     - the clock port at 45.02 ps, its route that of Release 2.1
   * - 13
     - the pin buffer's input under the pin
     - port under the limit; a leaf-driver net of 22 leaves over 105 um at 45.18 ps
   * - 14
     - routed tree nets over 50 ps of the flow's extraction shared by a copy of their driver beside it
     - two nets shared; every clock pin within 45 ps (worst 44.94 ps, the port)

The flow's extraction reads the clock nets about 15% above the checks' own
(52.7 against 45.2 ps on the same pin), so the routed aim is 50 ps of the
flow's figure.

The own checks of run 14 then showed two things that the runs above had not
looked at. The scan shift bench and the four-state reset run had no models of
the ICGx3 and the tie cells; the checks now take the models beside the
release's bench and model every size of the clock gate on the bench's own
gate, and both pass. And ``clock_trunk`` found four tree nets with wires off
M5 and M6: the second root under a gate, which had no trunk rule (7.1 um on
M7), and the two nets shared on the routed layout and their feed, which the
ordinary router had routed (up to 15.8 um on M7). Three further runs tried to
keep those on the trunk's layers:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 15
     - trunk rule on the second roots, and the routed stage's trunk-first routing for the shared nets
     - the trunk-only pass left 16,176 violations beside the held wires and stopped
   * - 16
     - every wide tree net shared at the tree stage, the copy at the centre of its farther loads
     - 83.5 ps at a second root fed from its gate over the longer wire; ctrl_clk 451 ps
   * - 17
     - run 14, with the shared nets routed again alone on M5 and M6 and every other net held
     - the detours took core_clk insertion to 384.5 ps, over 380, and left three pins at 45.3 to 45.9 ps

Run 14 is the layout of the release commit, and ``clock_trunk`` stays open on
it with its figures (signoff/pending). A metal change does not touch those
nets. Its figures, from the own checks in the working tree:

============================== ================= ================= ===============
Figure (own checks)            Limit             Release 2.1       Run 14
============================== ================= ================= ===============
ctrl_clk insertion, SS         440 ps            448.2 ps          405.2 ps
core_clk insertion / skew, SS  380 / 60 ps       364.1 / 44.1 ps   374.1 / 41.0 ps
Mean core_clk arrival change   10 ps             -3.0 ps (SS)      +3.2 / +1.0 / -0.3 ps
Clock slew, worst              45 ps             44.93 ps          44.94 ps
Aged setup, SS                 +5 ps             +4.6 ps           +21.4 ps
Trunk nets on M5 and M6        every one         204 of 204        4 nets off, 15.8 um the longest
Spares                         every cell 10 um  none              124 clusters, all within 10 um
============================== ================= ================= ===============

A sign-off run on a copy of run 12's layout, under a scratch configuration
that named the copy, passed 28 groups and failed only ``record``, since that
configuration had no row in ``runs/signoff.csv``: power 180.06 mW, setup
+20.6 ps, hold +11.7 ps. The release run signs off run 14's layout.

Metal trial
-----------

``metal/revision.tcl`` moved bit 0 of REVISION on run 12's final database:
its net went from ``g_bit[0].u_low`` to ``g_bit[0].u_high`` and the high
cell's unread net to the low cell, every other signal net (164,200) was held as
special wiring, and the router routed the one net with no violation. The
sign-off's ``frozen`` check with ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline`` kept passed
7 of 7 items, with 0 cells added, removed, resized or moved and 1 net rerouted.
A first version destroyed the high cell's unread net, which the check counted
as a removed cell; the net now moves to the freed pin instead.
