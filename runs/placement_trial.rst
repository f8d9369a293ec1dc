First placement of the trial netlist
====================================

The layout flow was run through placement on the ``LANES`` = 2 trial netlist (``build/efi_slice/trial/lanes2``)
with the mission constraints, eight threads, and no other change to the stage scripts. Timing is at the slow
corner with the grade derates and ideal clocks, before the clock tree.

Floorplan and power grid
------------------------

The floorplan sized the core to 343.49 x 171.99 um from 14,807 um2 of cells (flops at their scan size) and
22,408 um2 of macros, which is 63.0% at the start. The middle of the die fell 3 um east of the coefficient band,
so it lies in the correction and Stokes band. The drop run at the power grid stage, with the macro powers of the
specification and the pads of the bump grid, gave::

    VDD worst drop 3.23 mV, 0.51% of 0.63 V, limit 2.0%
    VSS worst drop 4.04 mV, 0.64% of 0.63 V, limit 2.0%

Empty macro channels
--------------------

The first run kept each macro channel at 55% density with a partial placement blockage. Setup missed by 1.39 ns,
and every one of the worst endpoints was a Stokes write register::

    u_stokes.ram_wdata[2][180]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  660.83 2050.26 -1389.43 (VIOLATED)

The picture showed the channels empty. The placer treated the partial blockages as full ones, so the flops at the
macro pins sat behind the macros, and the accumulate loop crossed the plane band twice, through slews up to
280 ps. Legalization then moved cells up to 82 um (HPWL +73%). The channel blockages were dropped
(``fp_channel_max_density`` = 100), which leaves the channels to the placer.

=====================  ================  ================
Figure                 55% channels      open channels
=====================  ================  ================
Setup WNS (ns)         -1.389            -0.189
Setup TNS (ns)         -1286.4           -181.3
Placed cells           134,828           132,719
Utilization            69.2%             69.0%
=====================  ================  ================

What is open
------------

The remaining -0.189 ns is in the Stokes accumulate loop (``u_stokes.loop_sum`` to ``u_stokes.ram_wdata``), which
synthesis already missed. After repair, 19 pins are still over the 75 ps slew limit. No room is reserved for the hold
buffers at the macro pins now that the channels are open, and hold is not repaired before the clock tree. The
drop run at placement uses a default input activity of 0.2 in place of the workload and is not a result.

``scripts/check_floorplan.py`` passes on this layout. On a copy with ``u_stokes.u_ram_s0_p1.u_macro`` turned
to ``S`` and ``sync_in`` moved to the south edge it exits 1::

    FAIL  u_stokes.u_ram_s0_p1.u_macro S turns its pins to the channel (east column)
    FAIL  1 pins off their edge ['sync_in on the south edge, not the north']
    check_floorplan: 2 failed
