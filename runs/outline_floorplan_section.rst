Floorplan
---------

The outline is about 2:1, and no two 84 um macros share a column, because two of them stacked need 168 um
and the core is 161 um tall. Data flows from west to east. X is processed in the north half and Y in the
south half until the correction joins them.

The macros occupy 22,400 um\ :sup:`2` (8 x 16.72 x 42, 4 x 16.72 x 84 and 4 x 33.25 x 84 um). With about
10,200 um\ :sup:`2` of standard cells at a starting utilization of 63%, the core is about
51,800 um\ :sup:`2`, which at 2:1 gives a core of 161 x 322 um. With a halo of 1 um, the eight 84 um macros
take 215.9 um of the width and the corner-turn macros, one high in four columns, take 74.9 um. That leaves
about 31 um for every channel, so the logic fills the band between the corner-turn rows, the channels and the
76 um of height opposite each 84 um macro.

======================  =======================================================================================
Columns, west to east   Contents
======================  =======================================================================================
Corner-turn block       X memories flush north and Y memories flush south in four columns, each pair facing a
                        5 um channel. ``ingest`` and the row transforms fill the band between the rows.
Coefficient pinwheel    C2 south and C0 north facing east, C1 south and C3 north facing west, C0 and C1 across
                        a 5 um channel. The X column transform runs along the north edge over C2 and C1, the
                        Y column transform along the south edge under C0 and C3, and ``correction`` lies
                        under C3 and P2.
Plane pinwheel          P2 north and P0 south facing east, P1 north and P3 south facing west, P0 and P1
                        across a channel that takes the rest of the width (about 12 um). The accumulate loops
                        fill the channel and the rows over P0 and under P1, and ``image_out`` lies beside P3.
======================  =======================================================================================

Where a north and a south macro stand side by side they overlap in height by 6.8 um, so a gap of 1 um beyond
the halos is kept where their pins face each other. Each edge's pins lie on the stretch of that edge that no
macro touches: the stream input on the west between the corner-turn rows, the stream output on the east over
P3, AXI4-Lite and ``sync_in`` on the north over C1, and the test and reset pins on the south around the clock
pin, which stands at the middle of the south edge under C3. The layout scripts derive the exact outline from
the synthesized cell area, and it is:

============================ ==================================
Outline                      Value
============================ ==================================
Die                          323.84 x 162.27 um
Core                         321.68 x 160.92 um
Core offset in the die       1.08 um west, east and north, 0.27 um south
Aspect (core)                2.00:1
Starting utilization         63.0%
============================ ==================================

The pinwheels place the four pin edges of each macro kind within 33 um plus half the channel of the channel's
middle, where a block of two stacked columns would place them within half the channel. In the record of the
outline trials this floorplan read +1.4 ps of setup after the repair on the global routes, against -0.5 ps for
the earlier 1.79:1 floorplan of two-high macro stacks, with the same overflow, and the plane buses were 24%
longer. The south edge keeps only one row of margin so that the clock pin's buffer stands 0.4 um from the die
edge.

The clock tree runs a trunk on M5 and M6 from the south pin to the middle of the core and branches over the
columns. Insertion delay is at most 380 ps on core_clk and 450 ps on ctrl_clk, and skew at most 60 ps,
measured as sink arrivals at each corner without derates or uncertainty. Macro clock pins are taken from an
earlier tap, at the early end of the skew window. Clock slew is at most 45 ps at every pin of the tree.

The clock port itself is the tightest pin. Its driver and load as the constraints model them
(``BUFx2_ASAP7_75t_R`` and 5 fF) reach 45 ps at the slow corner with about 0.4 fF more, so the port sees one
small buffer (``HB1xp67``, 0.31 fF) in the first row over a 0.42 um pin, and a second buffer beside it drives
the root.

M1 and M2 carry the cell rails. Straps on M5, M6 and M7 tie them to a mesh on M8 and M9, which carry power
only and form the supply pins. Each rail is fed where the chip's bump pads sit over the slice: 16 um pads on
the rail's M9 straps on a 40 um grid. Static IR drop is at most 2% per rail, with 6, 4 and 2.5 mW for each
256x256, 256x128 and 256x64 macro.
