Outline trials at 2:1
=====================

The slice is built on a core of about 304 x 170 um (1.79:1) at 63% starting utilization, because the 84 um
macros stand two high. The specification asks for about 2:1 at the same utilization. Two floorplans at 2:1 were
derived and taken through placement, the clock tree and global routing beside the current floorplan, to find
out whether the outline can move to 2:1 without losing the timing that the current one closes.

Derivation
----------

Outline
~~~~~~~

The current core holds 51,833 um\ :sup:`2`. At 2:1 and the same area the core is 161 um tall (597 rows of
0.27 um, 161.19 um) and 321.6 um wide. Two 84 um macros in one column need 168 um plus halos, so at 2:1 no two
84 um macros can share a column, and a column of corner-turn macros holds at most three (128 um with halos).

=======================================  ==========================  ===================
Macros                                   Size (um)                   Column, with halos
=======================================  ==========================  ===================
Corner-turn, 8 x 256x64                  16.72 x 42                  18.72
Coefficients, 4 x 256x128                16.72 x 84                  18.72
Stokes planes, 4 x 256x256               33.25 x 84                  35.25
=======================================  ==========================  ===================

The eight 84 um macros take 215.9 um of the 321.6 um width on their own. Opposite each of them, 76.2 um of the
height is left, which takes one corner-turn macro and a band of 33.2 um of logic, or logic alone. If the
corner-turn macros had columns of their own, one high, as they have two rows (north and south) they would need
four more columns, 74.9 um. That leaves 30.8 um for every channel and logic band of the slice. Every macro has
its pins on one long edge (M4), so every column of macros needs a channel or open logic on its pin side.

Where two 84 um macros stand next to each other, one flush north and one flush south, they overlap in height
by 84 + 84 - 161.19 = 6.8 um. Pins that face the neighbour in that band reach open rows only through a gap of
at least the two halos, so such a pair is either turned back to back or kept a small gap apart.

The Stokes planes carry the accumulate loop: each of the four macros feeds the ``old_word`` capture through a
4:1 select, and the new word is written back into a register bank at each macro. In the current floorplan all
four pin edges lie within 12 um of the middle of one 24 um channel. At 2:1 the four columns cover 141 um, and
the closest arrangement is a pinwheel: P0 flush south facing east and P1 flush north facing west across a
channel, P2 flush north west of P0 facing east into the rows over P0, and P3 flush south east of P1 facing
west into the rows under P1. The loop then fills the channel and the two open regions beside it, and every pin
edge lies within 33 um plus half the channel of the channel's middle. Both trials use this arrangement for the
planes, so that they differ in the corner-turn and coefficient macros. With P2 flush north, the south edge is
free from the west end of the plane columns to P0, which is where the middle of the die falls.

Trial a: corner-turn rows of their own
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The corner-turn macros stand one high in four columns at the west edge, the X memories flush north and the Y
memories flush south, in two pairs that face each other across a channel. The 75 um tall band between the rows
holds ``ingest`` and both row transforms, and the west pins lie on that band. The coefficient macros form a
pinwheel like the planes (C2 south, C0 north, channel, C1 south, C3 north), with ``correction`` in its
channel and the column transforms over C2 and in the open rows east of the corner-turn block.

===============================================  ============  ==============================================
Columns, west to east                            Width (um)    Pins and contents
===============================================  ============  ==============================================
Corner-turn X0/Y0, X1/Y1, channel between        2 x 18.72     facing the channel, 5 um
Corner-turn X2/Y2, X3/Y3, channel between        2 x 18.72     facing the channel, 5 um
Coefficient pinwheel C2, C0, C1, C3              4 x 18.72     channel 5 um, gaps of 1 um where pins meet
Plane pinwheel P2, P0, P1, P3                    4 x 35.25     channel takes the rest, gaps of 1 um
===============================================  ============  ==============================================

The fixed columns and small channels take 309.8 um, so the plane channel keeps about 12 um and there is no
full-height logic band anywhere, nor an east strip: ``image_out`` sits over P3 and the east pins beside it.
The middle of the die falls in the column of C3, which is flush north, so the clock pin stands under C3 and
the south edge is free from C1 to P0 (55 um).

Trial b: corner-turn rows opposite the coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four corner-turn macros (X0, X1, Y0, Y1) stand opposite the coefficient macros: each coefficient column holds
one coefficient macro on one edge and one corner-turn macro on the other, with a 33.2 um band of logic between
them for the column transforms. The columns pair up across two channels, both macros of a column facing the
same way. The other four corner-turn macros (X2, X3, Y2, Y3) form one pair of columns of their own after a west
logic band for ``ingest`` and the row transforms. The planes form the same pinwheel as in trial a.

===============================================  ============  ==============================================
Columns, west to east                            Width (um)    Pins and contents
===============================================  ============  ==============================================
Logic: ``ingest``, row transforms                share         west pins
Corner-turn X2/Y2, X3/Y3                         2 x 18.72     facing an 8 um channel
C0/Y0, X0/C1, C2/Y1, X1/C3                       4 x 18.72     pairs facing two 8 um channels
Plane pinwheel P2, P0, P1, P3                    4 x 35.25     channel 10 um, gaps of 1 um
Logic: ``image_out``, ``axil_regs``, framing     share         east pins
===============================================  ============  ==============================================

The fixed columns take 289.3 um, which leaves about 32 um for the two logic bands. Every column of the
coefficient block is closed at both edges, so the middle of the die must fall in the plane pinwheel: the
west band is kept to about 22 um by giving the rest to an east strip, and the middle then falls 3 um inside the
column of P2, which is flush north.

Both trials keep the pins on their edges (stream in on the west, stream out on the east, AXI4-Lite and sync on
the north, test and reset on the south beside the clock), but each edge's pins are held to the stretch of the
edge that no macro touches.

How the trials were run
-----------------------

The netlist was synthesized once at ``LANES`` = 1 from the branch's RTL (``make synth``), and each floorplan
was taken from it through the floorplan, power grid, scan, placement and clock tree stages and then
``make global-route``, at ``THREADS=4`` in a build folder of its own, two at a time::

    make global-route BUILD=build/trial_a FLOORPLAN=a NETLIST=build/efi_slice/synth/efi_slice.v THREADS=4

The current floorplan (``build/trial_base``) was taken through the clock tree before the floorplan script was
split into ``flow/floorplan_bands.tcl`` and ``flow/floorplan_columns.tcl``. The split script gives a floorplan
DEF identical to that run's, line for line, and the global-route stage was then run on it with the same
environment as ``make`` gives. Each run took 2 to 5 minutes to the global routes.

``flow/global_route.tcl`` routes globally with the route stage's layer adjustment, keeps an overflowing
route, and repairs timing on the global routes as ``flow/route.tcl`` does, without detailed routing. Before
and after the repair it writes the slack by scene, the overflow, and the worst slack of each leg of the
accumulate loop (plane macro to ``old_word``, ``old_word`` through the adder to ``ram_wdata``, and
``ram_wdata`` to the macro). Bus wire is the global-route length of every signal net on a pin of the
corner-turn, coefficient or plane macros. Slack is at SS with the grade's derates, in func.

Results
-------

Both trials meet the specification's outline: a core of 321.68 x 160.92 um (2.00:1) at 63.0% and a die of
323.84 x 162.27 um, 52,549 um\ :sup:`2`, against 306.45 x 171.45 um and 52,541 um\ :sup:`2` now. On this
netlist (10,198 um\ :sup:`2` of cells) the current core came out 304.29 x 170.10 um, 0.43 um narrower than
the outline table of the specification.

=============================================  ====================  ====================  ====================
Figure (SS with the grade, func)               Current (1.79:1)      Trial a (2:1)         Trial b (2:1)
=============================================  ====================  ====================  ====================
Placed cells, utilization                      88,682, 67.5%         89,998, 67.6%         91,480, 67.8%
Setup WNS / TNS placed, ideal clocks (ps)      -79.7 / -106          -35.9 / -49           -214.4 / -233,524
Setup WNS / TNS after the tree (ps)            -75.8 / -15,457       -16.1 / -64           -102.2 / -107,360
Setup WNS / TNS on the global routes (ps)      -45.5 / -4,609        -14.0 / -126          -102.0 / -82,298
Same, after repair on the global routes (ps)   -0.5 / -0.5           +1.4 / 0              -87.3 / -70,644
Hold after that repair, worst scene (ps)       +10.5                 +13.0                 +4.6
Overflow, tracks on gcell edges                66 on 66              51 on 49              447 on 395
Same, after the repair                         48 on 48              48 on 46              390 on 354
Global-route wire, all nets (um)               681,877               727,784               783,065
Corner-turn macro nets (um)                    8,909                 8,304                 7,381
Coefficient macro nets (um)                    15,552                18,573                15,907
Plane macro nets (um)                          82,195                101,957               104,614
Accumulate loop, adder leg (ps)                -22.5, +10.1          -3.4, +24.0           -49.9, -30.6
Accumulate loop, macro read leg (ps)           +159.6                +217.8                +226.0
core_clk insertion after the tree (ps)         402.8                 390.9                 402.2
Worst clock tree slew after the tree (ps)      46.2                  44.7                  44.7
=============================================  ====================  ====================  ====================

The loop's adder leg is given on the global routes before and after the repair. Its write leg (into the
macros) had over 290 ps in every run. Insertion and slew are the clock tree stage's own figures, before
routing, where the current floorplan also reads over its limits; the final layout's own checks read 370.1 ps
and 44.8 ps.

.. figure:: ../doc/figures/outline_base_placed.png

   Current floorplan, placed (``build/trial_base``).

.. figure:: ../doc/figures/outline_a_placed.png

   Trial a, placed: corner-turn rows at the west edge, coefficient and plane pinwheels.

.. figure:: ../doc/figures/outline_b_placed.png

   Trial b, placed: four corner-turn macros opposite the coefficient macros.

The pictures were drawn by ``scripts/layout_picture.tcl`` from each placed DEF, as ``make picture`` draws
them, and reduced to half size with 64 colours by ImageMagick's ``convert``.

Trial a
~~~~~~~

Trial a has better slack than the current floorplan at every step measured. Setup after repair on the global routes
reads +1.4 ps against -0.5 ps, with no failing endpoint, and the overflow after repair is the same. The
accumulate loop gains 14 ps on the adder leg, although the plane buses grow by 24% (19,762 um), because the
pinwheel spreads the four pin edges over 141 um instead of one 24 um channel. The worst paths after the repair
are in the correction's coefficient sums (+1.4 ps) and the Stokes products (+3.0 ps)::

    global_route: slow wns_ps 1.4 tns_ps 0.0 hold_ps 34.8 hold_tns_ps 0.0
    global_route: loop add slack_ps 24.0 to u_stokes.ram_wdata[2][57]$_DFF_P_/D
    global_route: overflow of 48 tracks on 46 gcell edges after repair

The runs do not show why trial a places better. In the current floorplan every logic band is a strip 15 to
48 um wide and 170 um tall, and the worst placed path runs through the Stokes products (-79.7 ps). In trial a
the ingest and the row transforms share a band of 85 x 75 um between the corner-turn rows, and the Stokes
logic sits in the channel and two 35 x 76 um regions beside the planes. Its worst placed path is a twiddle
product in the X column transform (-35.9 ps). The placer put the X column transform along the north edge
over C2, C1 and P0, the Y column transform along the south edge under C0 and C3, and most of the correction
under C3 and P2, east of the coefficient channel that the derivation meant for it.

The channels of trial a are narrow: 5 um at the corner-turn pairs and the coefficient pinwheel, and 1 um gaps
where a north and a south macro meet. The north pins (AXI4-Lite and sync) have a window of 22.7 um over C1
and the coefficient channel, which ends 14 um west of the middle of the die, and the west pins 73 um between
the corner-turn rows. The drop run of the power stage, with the macro powers alone, reads 0.70% on VDD
against 0.49% in the current floorplan.

Trial b
~~~~~~~

Trial b loses. At placement the ingest misses by 214 ps, from ``u_ingest.head_pos`` to the bank words
(``u_ingest.g_bank[*].word``), because the ingest and both row transforms are held in a west band of 21.6 um
beside the corner-turn pair. After repair on the global routes, the Stokes products and the correction's
coefficient terms still miss by up to 87 ps (70.6 ns in total), and 278 of the 395 overflowing gcell edges
lie around the rows under P1, where P3's pins meet the accumulate logic (x 260 to 280 um). Each
coefficient channel carries the pins of two coefficient and two corner-turn macros, and the total wire is 15%
over the current floorplan's.

Recommendation
--------------

Keep trial a. It reaches the 2:1 outline at 63% and closes at least the same timing classes as the current
floorplan at placement, after the clock tree and on the global routes, with the same overflow. The proposed
text for the specification's Floorplan section is in ``runs/outline_floorplan_section.rst``.

Before it replaces the bands as the default, these steps remain, none of which was run here:

- Detailed routing, the routed repair and extraction. The current floorplan went from -0.5 ps on the repaired
  global routes here to +6.5 ps in its final sign-off run, and trial a has not been seen past the global
  routes.
- The whole sign-off run, in particular IR drop with the bump pads (the macro-only drop is 43% higher), the
  clock insertion, slew and trunk checks, and DRC in the 5 um channels and 1 um gaps.
- ``scripts/check_floorplan.py`` checks the macros by the rows of the bands. On trial a's layout it passes the
  outline, utilization, halo, pin and scan checks and fails five row checks (core height of 170 um, and four
  84 um macros not flush with the edge that their row names), which need a column form.
- The hand-off views, the pin order and the integration notes change with the outline and the pin edges.

Trial b should not be taken further.

What was not checked
--------------------

The floorplan's guard on the clock pin was seen to fail once: trial b with 4 um asked west of the pin, where
it has 2.9 um, stopped with ``floorplan: a macro closes the south edge at the clock pin, 161.9 um``.

Each floorplan was run once, at one thread count. Detailed routing, the routed repair, extraction and every
sign-off check were not run on either trial. The drop figures of the placement stage use the default input
activity and are not a result.
