Choice of LANES
===============

The trial netlists of both sizes were taken through placement with the same flow, constraints and eight
threads, so that the choice rests on placed cells rather than on the plan's growth factors.

==========================  ==============  ==============
Figure                      ``LANES`` = 2   ``LANES`` = 1
==========================  ==============  ==============
Synthesized cells           93,464          63,338
Placed cells                132,719         90,407
Utilization after placing   69.0%           67.7%
Setup WNS at placement      -0.189 ns       -0.164 ns
==========================  ==============  ==============

Scan, repair buffers and taps added 42% at ``LANES`` = 2 and 43% at ``LANES`` = 1, far more than the 10 to 15% that
the plan allowed. ``LANES`` = 1 lies 5,400 cells from the planned 85,000 placed cells, and ``LANES`` = 2 lies
47,700 above it, near the size at which a whole sign-off run of this kit no longer fits the machine's memory. The
slice is therefore built at ``LANES`` = 1 (the top's default). Both sizes stay correct: the bench runs at the
other size outside sign-off.

The cost is throughput. At ``LANES`` = 1 a frame takes 1,024 cycles (1.37 M frames a second), and the
specification's goal of 512 cycles a frame, which it states for ``LANES`` = 2, is not met. It stays listed as an
open item.

The ``LANES`` = 1 run is ``build/layout/trial1`` (``make place BUILD=build/layout/trial1
NETLIST=build/efi_slice/trial/lanes1/efi_slice.v LANES=1``). Its setup miss is again in the Stokes accumulate loop.
Its drop run at placement, with a default input activity of 0.2 in place of the workload, read 5.8% on VDD and 6.4%
on VSS; that figure is not a result, but it shows that the grid must be checked with the workload's activity.
