E-field imaging slice integration notes
=======================================

``efi_slice`` is delivered as a hardened block. You place it, connect its pins
by abutment or short routes, feed its supply straps from the bump pads over
it, and time it with the views below. The interface document gives the ports
and registers, and the specification gives the clocks, resets and modes.

Views
-----

``make handoff`` builds every view from the final routed database into
``build/efi_slice/handoff``. Each timing view and each SPEF is written in a
session of its own at one corner, because a session with several corners
loaded gives the fast view the slow clock-to-output and hides hold misses at
the top.

============================== ==============================================================
File                           Contents
============================== ==============================================================
``efi_slice.gds``              layout, merged with the kit's cells (macros as empty cells)
``efi_slice.def``              routed database in DEF, with fill
``efi_slice.odb``              routed database of the layout tool
``efi_slice.lef``              abstract with pins and obstructions
``efi_slice.v``                final netlist, scan chains stitched
``efi_slice_SS.lib``, ``_TT``, timing views at each corner, written from constraints without
``_FF``                        port drivers
``efi_slice_SS.spef``, ...     extracted parasitics at each corner
``constraints/``               the constraints by mode, and the grade script
``pin_order.csv``              pin order, edge and coordinates
``clock_latency.txt``          measured clock insertion delay and skew at each corner
============================== ==============================================================

Outline and pins
----------------

The die is 306.88 x 171.45 um, with the core inset 1.08 um on the west, east
and north edges and 0.27 um on the south edge. Pins are on M4 (west and east
edges) and M5 (north and south edges), and their order is in
``pin_order.csv``, generated from the final DEF.

=========== ===========================================================
Edge        Pins
=========== ===========================================================
West        ``s_axis_*``
East        ``m_axis_*``
North       ``s_axil_*``, ``sync_in``, within 60 um of the middle
South       ``core_clk`` at the middle, ``rst_n``, ``test_mode``, ``scan_*``
=========== ===========================================================

The supply pins are the M9 straps. Each rail has a strap every 8 um, placed
4 um either side of the centres of its bump pads, which stand on a 40 um grid
with the VDD and VSS grids offset by half a pitch. Static IR drop inside the
block is at most 2% per rail with pads at those positions. The drop in the
chip's own grid adds to it.

Clock
-----

``core_clk`` enters at the middle of the south edge. A small buffer stands
0.4 um from the pin, and the port's slew stays within 45 ps only if the
driver outside is no weaker than ``BUFx2_ASAP7_75t_R`` and the wire to the pin
adds no more than 5 fF. ``ctrl_clk`` is generated inside the block and never
leaves it.

Balance the chip's tree to the insertion delay in ``clock_latency.txt``, taken
as the mean arrival at the block's register and macro clock pins at each
corner, without derates. The AXI4-Lite ports are timed against ctrl_clk as it
arrives at the block's registers, so their budgets already include the
divider. After the release of ``rst_n``, ctrl_clk rises first on core edge E3
and on every second core edge after it, where E0 is the first core edge that
samples ``rst_n`` high. Your AXI4-Lite fabric must be clocked in that phase.

Reset
-----

Release ``rst_n`` synchronously to the core clock root, within 357 ps of the
clock edge at the pin, and keep it low for at least two core cycles. Its
assertion may be asynchronous. Every slice then leaves reset on the same core
edge, with the same ctrl_clk phase. The first AXI4-Lite handshake is possible
on E9 and the first sample beat on E10.

Timing at the top
-----------------

Source ``constraints/grade.tcl`` after the block's views are read. It applies
the long-life grade: 5% on-chip variation on cells and nets, the end-of-life
share on late cell delays, and 10% on macros that have only a typical view.
The port budgets in the constraints assume that every input is driven by
``BUFx2_ASAP7_75t_R`` and every port carries 5 fF. Hold inside the block is
met with 10.5 ps to spare at the fast corner and setup with 6.5 ps at the slow
corner. Keep a few picoseconds of the hold margin for the difference between
the block's own timing and flat timing at the top.

Test
----

``test_mode`` = 1 puts the ctrl domain on core_clk. With ``scan_en`` = 1 the
16 chains shift from ``scan_in[i]`` to ``scan_out[i]``. The chains are
stitched by location, 14,488 flip-flops in all, and the layout's scan stage
lists each chain in ``chains.txt``. In mission mode hold ``test_mode`` and ``scan_en`` at 0.
