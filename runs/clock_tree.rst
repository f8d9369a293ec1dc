First clock trees
=================

The clock tree stage (``make cts``) was developed on the placed ``LANES`` = 1 netlist of the RTL before the
path fixes in correction, ingest and framing, with eight threads. Insertion, skew and slew below are the stage's
own measure: rising arrivals at every flip-flop and macro clock pin, without derates or uncertainty, and the
worst slew at any pin of the tree at the slow corner. Clock gates and the divider count as tree cells, not as
sinks.

First tree
----------

In the first run the tree builder took every flip-flop and the divider, and each macro was hung afterwards on
a ``BUFx4``. The core tree reached 367 ps, but the spread of its
sinks was 211 ps at the slow corner, and hold repair added 15,673 buffers. Two faults lay behind the spread::

    core_clk divider     n     1 min 167.7 max 167.7
    core_clk flop        n 14091 min 338.0 max 369.4
    core_clk macro       n    16 min 370.6 max 384.1

The macros came last, because each macro clock pin loads 25 fF and the first macro buffers (``BUFx4``) gave
85 ps of slew. The builder also pulled the divider forward to balance the ctrl tree behind it, which left the
scan link from the divider's output to the next flop of its chain 168 ps short of hold. Repair never pads that
link, because the net is a clock net.

Fixes
-----

- The scan link from the divider gets a buffer of its own before the tree is built.
- The divider and the macro clock pins are taken off the net while the builder works. Each macro then hangs
  on the branch above its nearest leaf through a ``BUFx12``, which puts the macros at the early end of the
  window.
- A ``BUFx4`` at the clock pin feeds the root. The port's driver already carries the specification's 5 fF, and
  the root buffer's input on top of that gave 63 ps of slew.
- The divider hangs on the pin buffer's output through a chain of repeaters, because placement put
  ``clock_reset`` 130 to 150 um north of the pin. One buffer driving that wire gave 93 to 168 ps of slew at the
  divider.
- The ``scan_en`` tree is repaired for slew with the port free of its case analysis, and then kept from
  repair. Placement had taken 242 of its 611 buffers out, because the port is constant in mission mode.
- Leaves drive up to 40 sinks at a 41 ps aim, which took a level out of the tree.

Results
-------

The last column is the run in the routing record, measured at the end of the clock tree stage.

==========================  ===============  ===============
Figure (slow corner)        First tree       Final settings
==========================  ===============  ===============
core_clk insertion (ps)     367              364
core_clk skew (ps)          211              19
ctrl_clk insertion (ps)     459              468
ctrl_clk skew (ps)          18               20
Worst tree slew (ps)        85               47.9
Hold after repair (ps)      -166             2.3
Hold buffers                15,673           13,419
==========================  ===============  ===============

At the fast corner the final tree has 209 ps (core) and 252 ps (ctrl) of insertion, with 15 and 9 ps of skew,
and hold misses by 1.5 ps after the repair at this stage. The repair on the global routes clears it.

What is open
------------

- ctrl_clk insertion is 10 to 25 ps over its 450 ps limit at the slow corner. About 150 ps of it is the way
  from the pin to the divider and its own clock-to-output. Keeping ``clock_reset`` at the clock pin in
  placement, as the floorplan section of the specification intends, removes most of the repeaters.
- The worst slew, 47.6 to 47.9 ps, is at the input of the pin buffer. It is set by the port driver and load
  that the specification gives, and stays above 45 ps with the lightest buffer of the kit.
- Every hold repair after the tree adds 12,700 to 13,800 buffers, most of them on scan links and short paths
  between leaves, because hold is timed with the aged derates on the clock paths.
- The tree builder's result moves with small changes of the placement: 30 sinks a leaf gave 9 levels and
  358 ps of core insertion on one placement, and 13 levels and 447 ps on another of the same netlist.
