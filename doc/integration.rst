E-field imaging slice integration notes
=======================================

``efi_slice`` is delivered as a hardened block on ASAP7. You place it, connect
its signal pins at the four edges, feed its supply straps from the bump pads
over it, and time it at the top with its views. The interface specification
gives the ports and registers, and the specification gives the clocks, resets
and modes behind them.

Four releases are handed over. Release 2.2 (cell ``efi_slice_l2_r2``) is the
slice at L = 2, one frame every 512 cycles, the rate that the station plans
for, with spare cells and a revision register that a metal change can set, and
is the one to integrate and to take to tape-out. It replaces Release 2.1 (cell
``efi_slice_l2_r1``) and Release 2.0 (cell ``efi_slice_l2``) in the same place
on the chip. Release 1.1 (cell ``efi_slice``) is the slice at L = 1, one frame
every 1,024 cycles. All carry the CLIP fix of ECO 1, and their ports, clocks,
modes, resets, port budgets and test modes are the same; Release 2.2 adds one
register. The next section gives what changed from Release 2.1 to 2.2, the two
after it what changed from 2.0 to 2.1 and what is particular to the slice at
L = 2, and every later section, written for Release 1.1, holds for Release 2.x
too, with the file names of the release and the figures of its section in
place of those of Release 1.1.

The views handed over for Releases 1.1, 2.0 and 2.1 have a few clock tree
pins inside the block over the 45 ps clock slew limit of the constraints at
SS, on the wires as the sign-off extracts them (up to 49.4, 47.9 and 50.0 ps;
Release 2.0 and 2.1 also at TT and FF, up to 45.8 and 46.5 ps). Their clock
latency tables, SPEF and timing views were written from wires with every via a
short, so their clock arrivals are 9 to 10 ps earlier than on the sign-off's
wires at every corner; on those wires Release 1.1's core_clk reaches 384.4 ps
at SS and Release 2.1's ctrl_clk 456.1 ps, over their 380 and 450 ps caps. The
README lists these figures under known issues. The layouts that the project
now builds for those releases keep every tree pin within the limit, but no
views were written from them. Release 2.2's views and figures are taken on
the sign-off's wires, and it keeps every tree pin under 44 ps and every cap.

Release 2.2
-----------

Release 2.2 is a drop-in replacement for Release 2.1. Its die, pins (edge,
layer, position and order), macros and supply straps with the bump grid are
those of Releases 2.0 and 2.1, and its mean core_clk arrival stays within 10 ps
of Release 2.0's, both measured on the wires as the sign-off extracts them.
Its layout inside the die is new. The layout is that of commit 7bfd8a3, built
with ``make l2s-flow`` (final DEF ``f508a2a8``, ``runs/clock_latency_vias.rst``),
with the clock slew stage that strengthened eleven routed tree nets whose pins
were over the 45 ps clock slew limit on the sign-off's wires, without adding a
buffer level. It replaces the layouts of commits 552ca1c (final DEF
``48d9f448``) and 1e59037 (final DEF ``b0b24040``), whose views carried the
same cell name: discard any view of ``efi_slice_l2_r2`` whose
``efi_slice_l2_r2_source.txt`` names one of those commits or their final keys.
The views of 552ca1c were written from wires with every via a short, and its
core_clk reached 391.1 ps at SS on the sign-off's wires, over the 380 ps cap.
Every view of this release is written from wires with the kit's via
resistance: the SPEF, timing views and resolved constraints through the layout
tool's extractor, the clock latency table as the sign-off extracts. The views
and figures of this section were written from it in the working tree by
``make handoff HANDOFF_RELEASE=2.2``, ``make handoff-check
HANDOFF_RELEASE=2.2``, the own checks and the sign-off run of
``signoff/efi_slice_l2_spare.toml``.

Cell name
~~~~~~~~~

Every view of Release 2.2 names the cell ``efi_slice_l2_r2``, and so does every
file name. As for Release 2.1, its GDS, netlist, timing views and parasitics
differ from those of the release that it replaces, and a library binds a cell by
its name, so under an old name a stale view would bind without an error. Change
the master of your instance from ``efi_slice_l2_r1`` to ``efi_slice_l2_r2`` and
keep its placement. A metal revision of Release 2.2 gets a name of its own in
the same way (``efi_slice_l2_r2_m1`` for the first), since its GDS differs,
while REVISION tells software which one it runs on.

======================================= ===============================================
File                                    Changed from Release 2.1
======================================= ===============================================
``efi_slice_l2_r2.gds``, ``.odb``,      new layout inside the same die and pins, with the spares
``.def``
``efi_slice_l2_r2.v``                   new netlist: REVISION, its 16 tie cells, 1,854 spares, core state copies
``efi_slice_l2_r2_{SS,TT,FF}.spef``     new parasitics
``efi_slice_l2_r2_{SS,TT,FF}.lib``      new timing arcs
``efi_slice_l2_r2.lef``                 Release 2.1's, apart from the cell name
``efi_slice_l2_r2_<mode>_<corner>.sdc`` new clock latencies
``efi_slice_l2_r2_spares.csv``          new: every spare's instance, cell, cluster and place
``efi_slice_l2_r2_grade.tcl``           unchanged content
``efi_slice_l2_r2_pin_order.csv``       unchanged content
``efi_slice_l2_r2_clock_latency.txt``   new arrivals, see below
``efi_slice_l2_r2_source.txt``          release 2.2, its cell name, commit and key
======================================= ===============================================

The netlist holds SLVT flops, AO, OA, simple and clock-gate cells besides the
SLVT buffers of Release 2.0, so a flat timing of it also needs the kit's SLVT
AO, OA, simple and sequential views.

REVISION
~~~~~~~~

Software reads REVISION at 0x0028 with an ordinary AXI4-Lite read. Release 2.2
answers OKAY with 0x0000_2200: base-layer revision 0x22 in bits [15:8] and metal
revision 0 in bits [7:0]. A metal revision of Release 2.2 keeps the base byte
and raises the metal byte. Releases 1.0 to 2.1 answer SLVERR and 0 there, so
the response alone tells them from 2.2 and later, and ID (0x4546_0102) is
unchanged.

Spares
~~~~~~

124 clusters of spare cells stand on a grid of at most 20 um over every free
rectangle of the core, so that every cell has a cluster within 10 um in each
axis: 25 in the corner-turn band, 27 in the column of the column transforms and
registers, 18 in ``correction``, 27 in ``stokes``, 9 in the ``image_out`` strip
and 18 in the macro channels. A cluster holds two NAND2, two NOR2, an AND2, an
OR2, an XOR2, an AOI22, an OAI22, two INV, a BUF and an AO22 (LVT), a scan flop
on core_clk and a tie-low cell for their inputs. The channel clusters hold no
flop. The 12 clusters within 45 um of the register file's centre hold a scan
flop on ctrl_clk too. Every spare's name begins ``spare_``, as
``spare_<area>_<NN>_<kind>``, and ``efi_slice_l2_r2_spares.csv`` lists each
with its cell, cluster and place.

A metal change may touch the routing layers M2 to M7 and their vias, V1
included, and nothing else: M1 carries only the cells' pins and rails, and M8
and M9 only the supply. To use a spare gate, move its inputs from the tie-low
net to the nets that you need and route its output. To use a spare flop, move
its data input from the tie-low net to your logic and route its output (QN,
inverted) to your logic alongside the link to the next flop of its chain; its
clock pin stays on the tree leaf that it already has, and its scan input, scan
enable and scan output stay in the chain, so neither the tree nor the chains
change. A flop's reset is logic: use a gate in front of its data input. The
first stage of a metal change, ``metal/revision.tcl``, sets the revision bits
and routes each changed bit's net alone with every other net held.

Drop share, power and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes at most 1.4% of each rail, as Release 2.1 does, and leaves
at least 0.6% (4.2 mV) of the 2% budget to the chip's grid and bumps:

======= ========================== ========================== ==========================
Rail    Release 2.2, inside        Left for the chip          Release 2.1, inside
======= ========================== ========================== ==========================
VDD     6.1 mV (0.87%)                    7.9 mV (1.13%)                  6.6 mV (0.94%)
VSS     6.5 mV (0.93%)                    7.5 mV (1.07%)                  7.1 mV (1.02%)
======= ========================== ========================== ==========================

On the bench workload the block draws 181.5 mW over the sign-off window
(180.0 mW for Release 2.1). The steady window was not run on this layout.
The spare flops, the core state copies and the larger tree take the 1.5 mW.
The figures rest on the macros' Liberty and the specification's fixed figures,
and are estimates for the macros as for Release 2.0.

The mean core_clk arrival stays within 10 ps of Release 2.0's at every
corner:

======== ========== ======= ============== =========== ============= ==========
Corner   Clock      Sinks   Earliest (ps)  Mean (ps)   Latest (ps)   Skew (ps)
======== ========== ======= ============== =========== ============= ==========
SS       core_clk   18998   339.0          356.2       372.7         33.7
SS       ctrl_clk   544     382.1          399.2       405.3         23.1
TT       core_clk   18998   261.7          275.2       290.7         29.0
TT       ctrl_clk   544     290.4          303.2       308.0         17.6
FF       core_clk   18998   219.0          232.0       248.1         29.1
FF       ctrl_clk   544     240.4          251.3       255.2         14.9
======== ========== ======= ============== =========== ============= ==========

These are arrivals on the wires as the sign-off extracts them, with the kit's
via resistance (``efi_slice_l2_r2_clock_latency.txt``). Release 2.0's own
arrivals on such wires are 356.1, 275.5 and 232.9 ps at SS, TT and FF
(``doc/dropin/efi_slice_l2_clock_latency.txt``), so against Release 2.0 the
core_clk mean moved by +0.1, -0.3 and -0.9 ps. Release 2.0's published table,
which your tree may have been balanced to, was measured with every via a short
and reads 346.0, 265.6 and 222.6 ps; Release 2.2's mean stands 10.2, 9.6 and
9.4 ps later than those figures. The block's registers were as late in
Release 2.0, whose views hid it: with a chip tree balanced to the published
figure, the block's registers are clocked about 10 ps later than the chip's
registers that talk to them. Release 2.2's views show this at the top;
rebalance to the table above. ctrl_clk reaches 405.3 ps at SS, 50.8 ps earlier than
Release 2.1 on the same wires. The sinks include the
spare flops (106 on core_clk, 12 on ctrl_clk). The clock port and its pin buffer
are those of Release 2.0, now with the buffer's input under the pin; the
driver requirement of the section Release 2.0 holds unchanged.

Timing
~~~~~~

The sign-off timed all three modes at SS, TT and FF: setup met with +15.3 ps
to spare and hold with +11.2 ps. Aged setup keeps +14.9 ps at SS, and every
metal revision must keep +5 ps there, with ctrl_clk at most 440 ps. Every tree
pin is at most 42.2 ps of slew at SS on the sign-off's wires, the clock port at
44.90 ps with the limits' driver. The grade's
two reports are ``runs/grade_l2_spare_aged_timing.txt`` and
``runs/grade_l2_spare_clock_trunk.txt``; the second counts clock gates as tree
loads and finds all 243 trunk nets on M5 and M6. Software reads ID 0x4546_0102 as before
and REVISION 0x0000_2200.

Release 2.1
-----------

Release 2.1 is a drop-in replacement for Release 2.0. Its die, its pins (edge,
layer, position and order), its macros' positions and orientations, and its
supply straps on M8 and M9 with the bump grid are those of Release 2.0, so your
floorplan, pad grid and top-level routing stay as they are. Its layout inside
the die is new. The views and figures of this section come from the release run
of Release 2.1, commit ba6dd8f, made in a clean clone of that commit into an
empty build folder (``runs/release_2_1.rst``), where ``make signoff`` gave
SIGNOFF PASS for all four configurations and every own check passed, and
``make handoff HANDOFF_RELEASE=2.1`` and ``make handoff-check
HANDOFF_RELEASE=2.1`` wrote the views and read them back.

Cell name
~~~~~~~~~

Every view of Release 2.1 names the cell ``efi_slice_l2_r1``, and so does every
file name, including the pin order, clock latency, grade and source files.
Its pins and outline equal those of Release 2.0, but its GDS, timing views,
netlist and parasitics do not, and a GDS merge, a LEF and a Liberty library
each take a cell by its name: under the name of Release 2.0 a library that
still holds a view of Release 2.0 would bind it without an error. Change the
master of your instance from ``efi_slice_l2`` to ``efi_slice_l2_r1`` and keep
its placement. The RTL module is ``efi_slice`` with ``LANES`` = 2, as for
Release 2.0; the macro clock gates of Release 2.1 do not change its behaviour at
the ports.

============================================ ===============================================
File                                         Changed from Release 2.0
============================================ ===============================================
``efi_slice_l2_r1.gds``, ``.odb``, ``.def``  new layout inside the same die and pins
``efi_slice_l2_r1.v``                        new netlist, with a clock gate at each macro
``efi_slice_l2_r1_{SS,TT,FF}.spef``          new parasitics
``efi_slice_l2_r1_{SS,TT,FF}.lib``           new timing arcs
``efi_slice_l2_r1.lef``                      Release 2.0's, apart from the cell name
``efi_slice_l2_r1_<mode>_<corner>.sdc``      new clock latencies
``efi_slice_l2_r1_grade.tcl``                unchanged content
``efi_slice_l2_r1_pin_order.csv``            unchanged content
``efi_slice_l2_r1_clock_latency.txt``        new arrivals, see below
``efi_slice_l2_r1_source.txt``               release 2.1, its cell name, commit and key
============================================ ===============================================

Drop share
~~~~~~~~~~

The block now takes at most 1.4% of each rail and leaves 0.6% (4.2 mV) of the
2% budget to the chip's grid and bumps. The sign-off fed each rail at its pads
only, with the power of the mission workload at TT:

======= ========================== ========================== ==========================
Rail    Release 2.1, inside        Left for the chip          Release 2.0 left
======= ========================== ========================== ==========================
VDD     6.6 mV (0.94%)             7.4 mV (1.06%)             1.8 mV (0.26%)
VSS     7.1 mV (1.02%)             6.9 mV (0.98%)             1.4 mV (0.20%)
======= ========================== ========================== ==========================

Size your grid and bumps for the 4.2 mV that the limit leaves, not for what this
layout happens to leave, so that a later revision within the limit needs no
change on the chip. The pads and their positions are those of Release 2.0.

Power
~~~~~

Each macro's clock is gated while the macro is not accessed, so the macros no
longer take their clock energy on every edge. On the bench workload:

====================================== =============== =============== ===========
Window                                 Release 2.0     Release 2.1     Saving
====================================== =============== =============== ===========
Sign-off window (to the last drain)    225.8 mW        180.0 mW        45.9 mW
Steady stream (before the last frame)  228.2 mW        183.9 mW        44.3 mW
====================================== =============== =============== ===========

Of the 180.0 mW, the macros draw 80.6 mW (124.0 mW in Release 2.0), 60.0 mW of
it the specification's fixed figures, and the clock tree 15.8 mW. The figures
rest on the macros' Liberty and those fixed figures, and are estimates for the
macros as for Release 2.0.

Clock
~~~~~

The mean core_clk arrival at the block's register and macro pins stays within
10 ps of Release 2.0's at every corner, so a chip tree balanced to Release 2.0
needs no change:

======== ========== ======= ============== =========== ============= ==========
Corner   Clock      Sinks   Earliest (ps)  Mean (ps)   Latest (ps)   Skew (ps)
======== ========== ======= ============== =========== ============= ==========
SS       core_clk   18751   320.0          343.0       364.1         44.1
SS       ctrl_clk   532     412.9          430.1       448.2         35.3
TT       core_clk   18751   243.0          263.6       281.9         38.9
TT       ctrl_clk   532     305.1          317.5       332.0         26.9
FF       core_clk   18751   201.3          221.3       239.4         38.0
FF       ctrl_clk   532     245.5          255.4       268.0         22.5
======== ========== ======= ============== =========== ============= ==========

Against Release 2.0 the core_clk mean moved by -3.0 ps at SS,
-2.0 ps at TT and -1.3 ps at FF. ctrl_clk is later, its latest
sink by 30.7 ps at SS, because one long branch of its tree now has a repeater; it
reaches 448.2 ps at SS against its 450 ps limit. The clock port and its
pin buffer are those of Release 2.0, and the driver requirement of the section
Release 2.0 holds unchanged.

Timing
~~~~~~

The release run's sign-off timed all three modes at SS, TT and FF: setup met
with 5.2 ps to spare and hold with 11.6 ps. The grade's two reports are
``runs/grade_l2_power_aged_timing.txt`` and
``runs/grade_l2_power_clock_trunk.txt``. Software reads the same ID as in
Release 2.0 (0x4546_0102): the revision changes no register.

Release 2.0
-----------

Release 2.0 is the layout that Release 2.1 replaces. The views and figures of
this section come from the release run of Release
2.0, commit 93fb9d0, made in a clean clone of that commit into an empty build
folder (``runs/release_2_0.rst``). ``make signoff SIGNOFF_FLAGS=--record``
built the three layouts from synthesis, signed off all three, which gave
SIGNOFF PASS, and ran the project's own checks on each, which all passed.
``make handoff HANDOFF_RELEASE=2.0`` then wrote the views of Release 2.0 into
``build/efi_slice_l2/handoff``, and ``make handoff-check HANDOFF_RELEASE=2.0``
read them back and passed.

Cell name
~~~~~~~~~

Every view of Release 2.0 names the cell ``efi_slice_l2``: the GDS top cell,
the LEF macro, the Liberty cell, the netlist's module, the SPEF and DEF design
and each SDC's ``current_design``, and so does every file name. Its outline,
pin positions and timing differ from those of Release 1.1, and a GDS merge, a
LEF and a Liberty library each take a cell by its name, so under one name a
library that holds both releases, or a stale view, would bind the wrong layout
without an error. Under its own name a view of the wrong release fails to link.
Replace the master ``efi_slice`` of your instance by ``efi_slice_l2``. In RTL
simulation the release is the module ``efi_slice`` with ``LANES`` = 2, whose
ports are those of the cell.

The signed-off layout carries the name ``efi_slice``, which the RTL gives it.
``make handoff`` writes the DEF and netlist with the name line changed and no
other, renames the GDS top cell, and reads the routed database from the renamed
DEF. ``make handoff-check`` checks the name in every view and compares the DEF
and netlist with the signed-off files line by line.

===================================== =====================================================
File                                  Contents
===================================== =====================================================
``efi_slice_l2.gds``                  layout, with the kit's cells merged and the macros as empty cells
``efi_slice_l2.v``                    final netlist with the scan chains
``efi_slice_l2.odb``, ``.def``        routed database and its DEF
``efi_slice_l2_{SS,TT,FF}.spef``      extracted parasitics at each corner
``efi_slice_l2_{SS,TT,FF}.lib``       timing view at each corner, without port drivers
``efi_slice_l2.lef``                  abstract with pins and obstructions
``efi_slice_l2_<mode>_<corner>.sdc``  resolved constraints of each mode at each corner
``efi_slice_l2_grade.tcl``            the long-life grade, the same as in Release 1.1
``efi_slice_l2_pin_order.csv``        signal pins edge by edge, with position and layer
``efi_slice_l2_clock_latency.txt``    clock insertion and skew at each corner
``efi_slice_l2_source.txt``           release, cell name, commit and layout key
===================================== =====================================================


The derivative's buffers include SLVT cells (0.9% of its cells), so a flat
timing of the netlist also needs the kit's SLVT buffer view
(``asap7sc7p5t_INVBUF_SLVT_<corner>_nldm_220122``) and the SLVT cell LEF.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 346.410 x 173.610 um (60,140 um\ :sup:`2`, against 52,549 for
Release 1.1), with the core inset as in Release 1.1: 1.08 um from the west,
east and north edges and 0.27 um from the south edge. Routing layers,
obstructions and supply pins are those of Release 1.1.

Every port stays on the edge and layer that it has in Release 1.1, but each
edge's stretch, and the order of the pins within it, moved with the new
floorplan. Take every position from the ``efi_slice_l2_pin_order.csv`` of Release 2.0, never
from that of Release 1.1. Copies of its pin order, clock latency, clock port
table and read-back summary from the release run are in ``doc/handoff``, named
``efi_slice_l2_*``.

======= ======= ======= ================================================ ========================
Edge    Layer   Pins    Ports                                            Span (um)
======= ======= ======= ================================================ ========================
West    M4      67      ``s_axis_*``                                     y = 108.44 to 128.41
North   M5      115     ``s_axil_*``, ``sync_in``                        x = 160.48 to 192.92
East    M4      133     ``m_axis_*``                                     y = 65.15 to 106.62
South   M5      36      ``core_clk``, ``rst_n``, ``test_mode``,          x = 160.48 to 192.92
                        ``scan_en``, ``scan_in``, ``scan_out``
======= ======= ======= ================================================ ========================

``core_clk`` stands at x = 173.196 um, the middle of the south edge, with the
same pin and pin buffer as in Release 1.1.

Supply and drop share
~~~~~~~~~~~~~~~~~~~~~

The straps are those of Release 1.1, and the bump grid is the same 40 um grid
of 16 um pads, centred on the die in the same way, so over the larger die each
rail has 36 pads:

======= ====== ===================================== ===============================
Rail    Pads   Columns (x)                           Rows (y)
======= ====== ===================================== ===============================
VDD     36     3.21 + 40 i, i = 0 to 8               36.81, 76.81, 116.81, 156.81
VSS     36     23.21 + 40 i, i = 0 to 8              16.81, 56.81, 96.81, 136.81
======= ====== ===================================== ===============================

The sign-off's drop analysis fed each rail at its pads only (204 points a rail)
with the power of the mission workload at TT, 225.8 mW at 0.70 V, of which
124.0 mW is in the macros. The block takes more of the 2% budget than Release
1.1 did, and less is left for the chip:

======= =================== ========================================== =========================
Rail    Inside the block    Left for the chip's grid and bumps         Release 1.1 left
======= =================== ========================================== =========================
VDD     12.2 mV (1.74%)     1.8 mV (0.26%)                             1.7 mV (0.24%)
VSS     12.6 mV (1.80%)     1.4 mV (0.20%)                             2.3 mV (0.32%)
======= =================== ========================================== =========================

Keep the drop from the supply to every pad within the middle column. On VSS
this asks a third less of the chip's grid and bumps than Release 1.1 did, so
recheck a chip grid that was sized for Release 1.1. The figures hold only with
all 72 pads in place, and the macros' power is an estimate, as for Release 1.1.

Clock
~~~~~

Balance the chip's tree to these arrivals at the block's register and macro
clock pins, from the clock pin, without derates or uncertainty
(``efi_slice_l2_clock_latency.txt``):

======== ========== ======= ============== =========== ============= ==========
Corner   Clock      Sinks   Earliest (ps)  Mean (ps)   Latest (ps)   Skew (ps)
======== ========== ======= ============== =========== ============= ==========
SS       core_clk   18,751  330.1          346.0       364.2         34.2
SS       ctrl_clk   532     405.4          410.3       417.5         12.0
TT       core_clk   18,751  253.6          265.6       282.7         29.2
TT       ctrl_clk   532     299.5          303.5       309.2         9.7
FF       core_clk   18,751  211.1          222.6       239.1         28.0
FF       ctrl_clk   532     241.1          245.0       250.0         8.9
======== ========== ======= ============== =========== ============= ==========

The mean core_clk arrival is 6.4 ps later at SS and 23.3 ps later at FF than in
Release 1.1, so a tree balanced to Release 1.1 clocks the block early.

The clock port's slew at SS rests on the chip's driver. The limits assume
``BUFx2_ASAP7_75t_R`` and 5 fF outside, and the block adds 0.39 fF: the port
wire (0.66 um) and the pin buffer (``HB1xp67``, 0.31 fF). With that driver the
port's slew lies within 0.05 ps of the 45 ps limit, on either side depending on
the extraction (``make handoff-port-slew``, ``check/port_slew.tsv``):

=================================== ============ ================= ================= =================
Parasitics of the port wire         Wire (fF)    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
=================================== ============ ================= ================= =================
Sign-off's extraction               0.083        44.95 ps          32.15 ps          29.54 ps
Hand-off SPEF                       0.095        45.04 ps          32.19 ps          29.59 ps
=================================== ============ ================= ================= =================

The own checks extract as the sign-off does and read 44.953869 ps
(``runs/grade_l2_clock_trunk.txt``). Drive ``core_clk`` with
``BUFx3_ASAP7_75t_R`` or a stronger cell, and keep the wire and load outside
the pin within 5 fF. The port then has more than 12 ps of margin, and a top
that times the block with the hand-off SPEF reads no slew violation at the
port. With ``BUFx2_ASAP7_75t_R``, as the limits allow, the hand-off SPEF reads
0.04 ps over the limit at SS.

Timing
~~~~~~

The release run's sign-off timed all three modes at SS, TT and FF. The block
met setup with 9.3 ps to spare (func at SS) and hold with 12.9 ps (FF, the same
in every mode). The grade's two reports of the release layout are
``runs/grade_l2_aged_timing.txt`` and ``runs/grade_l2_clock_trunk.txt``.

``make handoff-check`` compared the timing view in its wrapper with flat timing
at SS and FF, as for Release 1.1. The AXI4-Lite pins read about 35 ps worse at
SS and 18 ps worse at FF in the view, for the reason given under What the
timing view leaves out, and the stream ports agree within 5.7 ps.

Power and software
~~~~~~~~~~~~~~~~~~

The mission workload of the bench draws 225.8 mW at TT (sign-off ``power``),
against 191.8 mW for Release 1.1, of which 124.0 mW is in the macros and
16.3 mW in the clock tree.

Software tells the releases apart by the ID register: its lane field [7:0]
reads 2 in Release 2.0 (ID = 0x4546_0102) and 1 in Release 1.x
(0x4546_0101). The version field reads 1 in both. With two lanes the slice
accepts a frame every 512 core cycles, and every register, command and error
bit behaves as in Release 1.1.

Release 1.1
-----------

The views and every figure below come from the release run of Release 1.1,
commit 80e6976, made in a clean clone of that commit into an empty build
folder. Release 1.1 is the layout of Release 1.0 with ECO 1, which adds two
gates so that the CLIP error bit reports only clips in accumulated frames (see
Software below). ``make signoff SIGNOFF_FLAGS=--record`` built Release 1.0 from
synthesis to GDS, applied the ECO and signed off both layouts, which gave
SIGNOFF PASS, and ran the project's own checks on both, which all passed.
``make handoff`` then wrote the views of Release 1.1, and ``make handoff-check``
read them back and passed. The views' ``efi_slice_source.txt`` reads
``commit 80e6976-dirty``, because the sign-off's record had rewritten
``runs/signoff.csv`` and the grade reports in the clone before the views were
written. No other tracked file differed from the commit.

The ECO moved no pin, cell or clock wire, so the outline, pins, supply, clock
tree, port budgets and every timing figure below are those of Release 1.0.
The views of Release 1.0 are written with ``make handoff HANDOFF_RELEASE=1.0``.

Views
-----

``make handoff`` writes the views from the final layout of Release 1.1 into
``build/efi_slice_eco1/handoff``. Each timing view and each SPEF is written in a
session of its own at one corner, so that the fast view carries the fast
clock-to-output.

================================= ==============================================================
File                              Contents
================================= ==============================================================
``efi_slice.gds``                 layout, with the kit's standard cells merged (the sixteen
                                  macros stay empty cells, because the kit has no layout for them)
``efi_slice.v``                   final netlist with the scan chains, without fill and taps
``efi_slice.odb``, ``.def``       routed database and its DEF
``efi_slice_{SS,TT,FF}.spef``     extracted parasitics at each corner (the kit has one set of
                                  extraction rules, so the three hold the same wires)
``efi_slice_{SS,TT,FF}.lib``      timing view at each corner, from the mission constraints
                                  without port drivers
``efi_slice.lef``                 abstract with pins and obstructions
``efi_slice_<mode>_<corner>.sdc`` resolved constraints of ``func``, ``shift`` and ``capture`` at
                                  SS, TT and FF
``efi_slice_grade.tcl``           the long-life grade, to source at the top
``efi_slice_pin_order.csv``       signal pins edge by edge, with position and layer
``efi_slice_clock_latency.txt``   clock insertion and skew at each corner
``efi_slice_source.txt``          commit and layout key that the views were written from
================================= ==============================================================

The kit gives the macros (``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_256x256``) a single typical Liberty view, which every corner reads.
Every timing figure of a path that starts or ends at a macro is therefore an
estimate at each corner, and the grade gives the macros 10% of variation in
place of the cells' 5% to cover it.

Outline and pins
----------------

The die is 323.838 x 162.270 um (52,549 um\ :sup:`2`). The core is inset
1.08 um from the west, east and north edges and 0.27 um from the south edge,
where one row is kept so that the clock pin's buffer stands close to the pin.
The block routes its signals on M2 to M7 and uses M8 and M9 for power only.
The abstract obstructs every layer from M1 to M9 over the whole die, so route
nothing over the block. Its pins are the signal pins below and the M8 and M9
straps of ``VDD`` and ``VSS``.

The 351 signal pins sit on four edges, each within a stretch of its edge that
no macro touches. Each edge interleaves the buses of its ports, so take the
order and position of every pin from ``efi_slice_pin_order.csv``, which lists them
clockwise from the south-west corner, with coordinates in um from that corner.

======= ======= ======= ================================================ ========================
Edge    Layer   Pins    Ports                                            Span (um)
======= ======= ======= ================================================ ========================
West    M4      67      ``s_axis_*``                                     y = 101.82 to 114.59
North   M5      115     ``s_axil_*``, ``sync_in``                        x = 125.44 to 148.00
East    M4      133     ``m_axis_*``                                     y = 86.36 to 117.28
South   M5      36      ``core_clk``, ``rst_n``, ``test_mode``,          x = 149.15 to 190.91
                        ``scan_en``, ``scan_in``, ``scan_out``
======= ======= ======= ================================================ ========================

``core_clk`` stands apart from the other south pins, at x = 161.92 um, the
middle of the die.

Supply
------

M1 and M2 carry the cell rails. Straps on M5, M6 and M7 tie them to a mesh of
horizontal M8 and vertical M9 straps, which carry power only and form the
supply pins ``VDD`` and ``VSS``. The M8 and M9 straps are 1.6 um wide, and each
rail has one every 8 um, so the VDD and VSS straps alternate 4 um apart.

The block is fed from the chip's bump pads over it: 16 um pads on a 40 um grid
for each rail, the VSS grid offset from the VDD grid by half a pitch both ways.
A pad is counted where its centre lies over the core. In um from the die's
south-west corner, the centres are:

======= ====== ===================================== ===============================
Rail    Pads   Columns (x)                           Rows (y)
======= ====== ===================================== ===============================
VDD     32     31.92 + 40 i, i = 0 to 7              31.14, 71.14, 111.14, 151.14
VSS     32     11.92 + 40 i, i = 0 to 7              11.14, 51.14, 91.14, 131.14
======= ====== ===================================== ===============================

Each pad covers the two M9 straps of its own rail 4 um either side of its
centre, and a strap of the other rail runs under its centre. Connect a pad to
its own two straps only.

The static drop may reach 2% of the supply on each rail, from the bump to the
farthest cell, and the block takes most of it. The sign-off's drop analysis
fed each rail at its pads only, at three points 6 um apart on each strap under
a pad (192 points a rail), with the power of the mission workload at TT
(191.8 mW at 0.70 V, of which 123.7 mW is in the macros):

======= =================== ==========================================
Rail    Inside the block    Left for the chip's grid and bumps
======= =================== ==========================================
VDD     12.3 mV (1.76%)     1.7 mV (0.24%)
VSS     11.7 mV (1.68%)     2.3 mV (0.32%)
======= =================== ==========================================

Keep the drop from the supply to every pad within the right-hand column. The
block's figures hold only with every pad in place. A pad that is moved or left
out raises the drop inside the block. The macros' power is taken from their
typical Liberty view with 6, 4 and 2.5 mW added for each 256x256, 256x128 and
256x64 macro, so the drop is an estimate.

Clock
-----

``core_clk`` enters on M5 at the middle of the south edge. The pin is
0.024 x 0.42 um, and a small buffer (``HB1xp67``, 0.31 fF) stands behind it in
the first row of the core. The port's slew stays within 45 ps at SS only if the
driver outside is no weaker than ``BUFx2_ASAP7_75t_R`` and the wire to the pin
adds no more than 5 fF. ``ctrl_clk`` is core_clk divided by two inside the
block and never leaves it.

Balance the chip's tree to the insertion delay below, so that your registers
that talk to the block are clocked with the block's registers. The figures are
the arrivals at the block's register and macro clock pins, from the clock pin,
without derates or uncertainty (``efi_slice_clock_latency.txt``).

======== ========== ======= ============== =========== ============= ==========
Corner   Clock      Sinks   Earliest (ps)  Mean (ps)   Latest (ps)   Skew (ps)
======== ========== ======= ============== =========== ============= ==========
SS       core_clk   13,975  325.4          339.6       373.1         47.7
SS       ctrl_clk   532     404.9          414.7       424.3         19.4
TT       core_clk   13,975  236.4          249.8       278.3         41.9
TT       ctrl_clk   532     291.9          298.2       305.4         13.5
FF       core_clk   13,975  183.9          199.3       224.5         40.6
FF       ctrl_clk   532     227.2          232.3       238.2         11.1
======== ========== ======= ============== =========== ============= ==========

The core_clk sinks include the clock pins of the 16 macros, which the tree
taps early. The port budgets count from the mean arrival, so balance to the
mean of the corner that you time.

After the release of ``rst_n``, ctrl_clk rises first on core edge E3 and then
on every second core edge (E5, E7 and so on), with E0 as defined under Reset.
The AXI4-Lite ports are timed against ctrl_clk as it arrives at the block's
registers, so their budgets already include the divider. Clock your AXI4-Lite
fabric with a divided clock that rises on the same core edges. Inside the block
a path between core_clk and ctrl_clk is timed as one core cycle.

Reset
-----

Assert ``rst_n`` at any time, asynchronously. Release it synchronously to
core_clk at the chip's clock root, so that it reaches the pin between 0 and
357 ps after the core edge at the block's registers, and keep it low for at
least two core cycles. The release window leaves the rest of the cycle for the
short path from the pin to the two reset synchronizers beside it and for their
recovery time. The handshake outputs of every port fall as soon as ``rst_n``
falls.

In Release 2.2 the constraints bound the path from ``rst_n`` to each handshake
output to one core cycle, pin to pin, with the reset synchronizers' set arcs
timed (``set ::sta_preset_clear_arcs_enabled 1``, which the hand-off SDCs
carry). The outputs fall at most 454.9 ps after ``rst_n`` at SS and 252.6 ps at
FF (``m_axis_tvalid``). A neighbour that samples a handshake output within that
time after ``rst_n`` falls can still see it high. Releases 1.0 to 2.1 have the
same path with no bound on it, and its length was not measured there.

With E0 the first core edge at which the block samples ``rst_n`` high, the
block leaves reset in this order:

======== ================================================================
Edge     Event
======== ================================================================
E2       divider loaded with 0 (ctrl_clk phase set)
E3       first ctrl_clk rising edge
E7       ctrl domain leaves reset
E9       core domain leaves reset, earliest AXI4-Lite handshake
E10      earliest sample beat accepted on ``s_axis``
======== ================================================================

Slices whose ``rst_n`` is released on the same core edge therefore leave reset
together, with the same ctrl_clk phase. A core reset (CMD.CORE_RESET) lasts
16 core cycles after the open image has been closed. Wait until
CORE_RESET_BUSY reads 0 before you access the slice again.

Software
--------

After reset, load a coefficient set into the shadow set and make it active
with CMD.SWAP, which is taken at once while the slice is disabled, before you
set CTRL.ENABLE. In Release 1.1 the frames taken while ENABLE is clear are
dropped without setting CLIP, so ERROR reads 0 after reset whatever the
coefficient macros hold. A clip in an accumulated frame sets CLIP one core cycle
after the clipped pair leaves the correction, as in Release 1.0. If you enable
the slice with a set that was never loaded, the accumulated frames are
corrected with the macros' power-up contents and can set CLIP. Release 1.0 also
sets CLIP for dropped and malformed frames, so with it clear ERROR after the
first swap.

Port budgets
------------

Each budget is the part of the cycle that the chip takes outside the block,
counted from the clock edge as it arrives at the block's registers. For an
input it is the latest (max) and earliest (min) arrival at the pin, and for an
output the time that your logic needs after the pin (max) and its hold
requirement (min). Clock uncertainty is 20 ps for setup and 8 ps for hold.

===================================== ====== ============ ========== ==========
Ports                                 Dir    Clock        Max (ps)   Min (ps)
===================================== ====== ============ ========== ==========
``s_axis_*`` but ``s_axis_tready``    in     core_clk     320        0
``s_axis_tready``                     out    core_clk     320        0
``m_axis_*`` but ``m_axis_tready``    out    core_clk     285        0
``m_axis_tready``                     in     core_clk     285        0
``s_axil_*``                          both   ctrl_clk     715        0
``sync_in``                           in     core_clk     390        0
``rst_n``                             in     core_clk     357        0
``scan_in``, ``scan_out`` (func)      both   core_clk     357        0
every port, in shift and capture      both   core_clk     3,000      0
===================================== ====== ============ ========== ==========

``test_mode`` and ``scan_en`` are held constant in each mode and have no
budget. Every stream port and ``sync_in`` goes straight to a register in the
block.

The budgets assume that ``BUFx2_ASAP7_75t_R`` drives every input and that
every port carries 5 fF. Drive each input at least that strongly and keep the
wire and load on each port within 5 fF. Data transitions are limited to 75 ps
at every pin, and clock transitions to 45 ps.

Timing at the top
-----------------

To time the block as a cell, read the abstract and the timing view of the
corner that you time (``efi_slice_SS.lib`` and so on). The view holds the
block's clock tree in its arcs. Then set up the session as follows:

#. Load the kit's RVT buffer view (``asap7sc7p5t_INVBUF_RVT_<corner>_nldm_220122``)
   beside your own cells. The block's constraints name ``BUFx2_ASAP7_75t_R`` as
   the port driver without a library, and the budgets hold only with it.
#. Source ``efi_slice_grade.tcl`` after the views are read. It derates cells and nets by
   5% each way, adds the end-of-life share of 5% to late cell delays (1.1025 in
   all), and gives every macro that has only a typical view 1.155 late and 0.90
   early. It looks for the kit's Liberty views under ``$PLATFORM_DIR``, or else
   ``$FLOW_HOME/platforms/asap7``, and stops if it finds none. Leave
   ``GRADE_AGED`` unset, because 0 drops the end-of-life share.
#. Give every path into an AXI4-Lite input pin of the block and out of an
   AXI4-Lite output pin two core cycles (``set_multicycle_path -setup 2`` and
   ``-hold 1``). The view times these pins against core_clk, which runs at twice
   the rate of ctrl_clk, and without the multicycle path they read 714 ps
   short.

To time the block flat, read ``efi_slice.v`` with the kit's cells and macros,
the SPEF and the SDC of the same corner and mode:

======== ========================= ===================================================
Corner   Parasitics                Constraints
======== ========================= ===================================================
SS       ``efi_slice_SS.spef``     ``efi_slice_func_SS.sdc``, ``_shift_SS``, ``_capture_SS``
TT       ``efi_slice_TT.spef``     ``efi_slice_func_TT.sdc``, ``_shift_TT``, ``_capture_TT``
FF       ``efi_slice_FF.spef``     ``efi_slice_func_FF.sdc``, ``_shift_FF``, ``_capture_FF``
======== ========================= ===================================================

Each budget in these files counts from a reference pin, the register nearest
the mean clock arrival at that corner, and the pin differs between corners, so
a file read at another corner times the ports against the wrong register. The
files source nothing, and the grade's derates stand in them as numbers.

The release run's sign-off timed all three modes at SS, TT and FF with the
budgets above. The block met setup with 14.0 ps to spare (func at SS,
``s_axis_tvalid`` into ``u_ingest``) and hold with 8.9 ps (FF, a scan path in
``u_axil_regs``, the same in every mode).
Recovery and removal of ``rst_n`` had at least 72.1 and 28.2 ps. Slacks of
paths through a macro are estimates, as said under Views.

The grade's two reports of the same layout are in the repository:
``runs/grade_aged_timing.txt`` gives the aged setup and hold and the unaged
hold of every mode at SS and FF, and ``runs/grade_clock_trunk.txt`` gives the
wire of every trunk net by layer and the insertion and skew at each corner.
Keep a few picoseconds of the block's hold margin for the difference between
its own timing and flat timing at the top.

What the timing view leaves out
-------------------------------

The timing view holds, at its corner, a setup and a hold check of each
input against core_clk at the clock pin and a clock-to-output arc of each
output, with the block's clock tree inside them. The checks already carry the
grade. The output arcs carry no derate, and the grade sourced at the top
derates the whole arc, wires included, by the cell factor 1.1025. The abstract
gives the outline, the pins and the obstructions, and no antenna figures.

``make handoff-check`` timed the view in a wrapper, with the block's budgets
moved to the clock port, the two-cycle path and the grade, as a top would, and
compared it with flat timing of the netlist at SS and FF. The inputs into
core_clk registers, ``sync_in`` and the output holds agree within 0.9 ps. The
larger differences, from ``check/compare.tsv``, are these:

====================== ======= ====== ========== ============== ==========
Port                   Corner  Check  Flat (ps)  Abstract (ps)  Difference
====================== ======= ====== ========== ============== ==========
``s_axil_arvalid``     SS      setup  254.59     216.93         -37.66
``s_axil_wvalid``      FF      setup  426.12     407.35         -18.77
``s_axil_wdata[17]``   FF      hold   46.60      27.72          -18.88
``s_axis_tready``      FF      setup  187.23     183.24         -3.99
``m_axis_tvalid``      SS      setup  77.12      74.00          -3.12
====================== ======= ====== ========== ============== ==========

The outputs read 2 to 4 ps worse for setup because the grade at the top
derates their wires by 1.1025, where flat timing uses 1.05. The AXI4-Lite
differences are explained below.

The view leaves out:

- ctrl_clk. The AXI4-Lite pins are timed against core_clk and need the
  two-cycle path given above.
- The credit for clock reconvergence on the AXI4-Lite paths. In flat timing the
  reference register and the capturing register share the ctrl_clk path from
  the divider, and the timer takes back the pessimism on that shared path. The
  view cannot, so these pins read about 38 ps worse at SS and 19 ps worse at
  FF. The error is pessimistic.
- The port drivers. The view is written without them, so your own driver
  counts once, in your own timing.
- The test modes. ``shift`` and ``capture`` have no timing view, so time them
  flat with their SDCs.
- The macros' corners, as said under Views.

Test
----

``test_mode`` = 1 puts the ctrl domain on core_clk through the clock
multiplexer. With ``scan_en`` = 1 (``shift``) the 16 chains shift from
``scan_in[i]`` to ``scan_out[i]``, and with ``scan_en`` = 0 (``capture``) every
flip-flop takes its functional input. Both test modes are timed with core_clk
at 10 ns and the tester budgets above. In mission mode hold ``test_mode`` and
``scan_en`` at 0.

Every flip-flop outside the two reset synchronizers is scanned, and the chains
are stitched by location:

=========== ======== ==========================================
Chains      Length   Data at ``scan_out[i]``
=========== ======== ==========================================
0 to 7      906      as shifted in at ``scan_in[i]``
8 to 15     905      inverted
=========== ======== ==========================================

The kit's scan flip-flops have only an inverted output, so every stage
inverts, and a chain of odd length returns its data inverted. The clock gates
are the kit's ICG cells, with their test enable on ``scan_en``. The reset
synchronizers have an asynchronous reset and stay off the chains, so their
state follows ``rst_n`` alone. Hold ``rst_n`` high through a test, as the scan
bench does, so that they hold a known state. The order of the flip-flops on
each chain follows from the netlist, where chain i starts at the buffer on
``scan_in[i]``. It is not written out as a view of its own.
