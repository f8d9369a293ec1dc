Margins of Release 2.1
======================

Release 2.1 signed off with setup +5.2 ps, aged setup +4.6 ps and ctrl_clk
insertion 448.2 ps against 450 ps at SS, where Release 2.0 had +9.3 ps,
+13.3 ps and 417.5 ps, and its core_clk skew rose from 34.2 to 44.1 ps. A metal
change reroutes wires beside the tree and near its edits, so these margins were
traced to their causes on the layouts of the two release runs (final DEFs
``d289aed9`` and ``c44ac98e``) before any layout of Release 2.2 was built.

What was read: the sign-off's setup report of ``func`` at SS and its port
budget constraints, the own ``aged_timing`` path report, and the nominal clock
arrivals at every clock pin that the own ``clock_latency`` check writes
(``clock_pins.tsv``, SS, without derates). The tree was walked net by net in the
final DEFs.

Worst setup and aged setup
--------------------------

Both are the same kind of path at SS: from the input ``m_axis_tready`` into the
image_out strip. The ten worst core_clk endpoints of the aged run all start at
that port.

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Slack
   * - sign-off setup, func SS
     - ``u_image_out.fill[1]``
     - +5.2 ps
   * - own aged setup, func SS
     - ``u_image_out.out_valid``
     - +4.6 ps
   * - own aged setup, next
     - ``u_image_out.fill[1]``, ``out_data[122]``, ``next_data[6]``
     - +5.1, +5.1, +5.5 ps

The path to ``fill[1]`` has twelve cells after the pin: two input buffers, the
ready term (AOI21, AND2x6, two inverters, an OR2x6 with a fanout of 8) and the
fill counter's add (FAx1, BUFx3, XNOR2, NAND2, XOR2). Its data take 316 ps of
the 429 ps that the 285 ps port budget leaves.

The budget counts from the mean clock arrival, which the sign-off places at the
clock pin of ``u_col_fft_x.g_lane[0].u_lane.s4_re[11]``: 385.8 ps with the late
derate, against 322.1 ps at ``fill[1]`` with the early derate, 63.7 ps apart.
Of that, about 35 ps is the 5% derate on each side of some 700 ps of clock
path. The rest is where ``fill[1]`` stands in the tree. Without derates:

.. list-table::
   :header-rows: 1

   * - Release
     - Mean core_clk arrival
     - Budget reference pin
     - ``fill[1]``
     - image_out mean
   * - 2.0
     - 346.0 ps
     - 346.4 ps
     - 357.2 ps
     - 355.9 ps
   * - 2.1
     - 343.0 ps
     - 342.5 ps
     - 343.2 ps
     - 349.3 ps

In 2.0 the strip's registers were clocked about 10 ps after the mean, which
lent the port paths that much. In 2.1 ``fill[1]`` is clocked at the mean, so
the path lost about 11 ps of clock while its data got a few ps faster. The
flow repairs setup with no margin after the tree and at global route, and with
8 ps on the routed layout, and the port paths then end a few ps over zero.

core_clk skew
-------------

The latest sink is at 364 ps in both releases (stokes and correction). The
earliest fell from 330.1 ps (``u_corner_turn_y``) to 320.0 ps, at lane 0's
registers of ``u_col_fft_y`` (``s3_line_re``, ``rot_im``). Placement moved them
from about (122, 42) um to (125, 23) um, and their leaf hangs ten levels below
the pin driver instead of eleven, about 25 ps less. The builder's skew aim is
40 ps, so a routed tree of 44 ps is within what it aims at, and 2.0's 34 ps was
below it by the placement of that run.

The long ctrl_clk branch
------------------------

ctrl_clk comes from the divider in ``u_clock_reset``, which is clocked straight
from the pin driver and so stands beside the core_clk pin on the south edge
(173.2, 0.2) um, with its inverter, buffer and the clock mux. Every ctrl_clk
sink (532 registers and the 12 clock gates of the register file) stands in the
north half, between 88.8 and 172.3 um, because the register file gathers by the
AXI-Lite pins on the north edge. The tree's root buffer sits at the mux, and its
first branch point, ``clkbuf_leaf_0__021317_`` at (164.6, 144.7) um, is the
single load of a 155 um branch: 83 um from the root buffer to
``clkbuf_2_0__f__021317_``, then 36 um to the repeater added after the tree and
36 um to the branch point.

.. list-table::
   :header-rows: 1

   * - Point (SS, no derates)
     - 2.0
     - 2.1
   * - divider clock pin
     - 72.9 ps
     - 73.3 ps
   * - clock mux output
     - 205.2 ps
     - 212.4 ps
   * - first branch point
     - 331.7 ps
     - 330.4 ps
   * - latest sink
     - 417.5 ps
     - 448.2 ps

Both releases spend about 125 ps between the mux and the first branch point,
crossing the core's height. 2.1's repeater costs nothing net, because 2.0's
builder put two buffers on the same run. The 31 ps that 2.1 lost lie below the
branch point: its clock gates hang one buffer level deeper (branch point, leaf
buffer, gate, gate's root buffer, leaf, register, where 2.0 has no second leaf
buffer), and the latest leaf, below the gate of mask word 6, drives six
registers spread over 33 um and arrives 10 ps after its siblings.

What follows for Release 2.2
----------------------------

- ctrl_clk: about 140 ps of its insertion at SS pass through the divider flop,
  its inverter, the clock buffer and the clock mux, all LVT. They take SLVT
  cells after the tree is built, which gains more than the 31 ps that the
  deeper gates cost. Moving the whole source among its registers was tried on
  Release 2.2's first layouts and dropped, because core_clk then needs the same
  run across the core to reach the divider (its record).
- setup: the port paths into the image_out strip are repaired on the routed
  layout to 14 ps instead of 8, so that the sign-off's +5 ps and the aged +5 ps
  hold with the 3 to 4 ps by which the sign-off read less than the flow in 2.1.
- The core_clk tree keeps its builder settings. Its mean arrival is put back
  on Release 2.0's with a delay in front of its root where a layout comes out
  early.

Figures from the release runs of 93fb9d0 (2.0) and ba6dd8f (2.1), rebuilt
byte for byte on this machine. The sign-off's own path report was read for 2.1
only, since 2.0's worst paths lie elsewhere and list no port path.
