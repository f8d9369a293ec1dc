Trial synthesis
===============

The first complete RTL was synthesized at both sizes, ``LANES`` = 2 and 1, to choose the size and to find the
paths that the units must shorten. Both runs map to LVT cells at the slow corner (SS, 0.63 V, 100 C) under the
mission constraints, grade derates included, with every register kept under its RTL name. You repeat them with
``make -f tools/tools.mk synth-trial``, which writes to ``build/efi_slice/trial/``. ``tools/README.rst`` names the
synthesis tool and its settings.

Slack below comes from OpenSTA on the synthesized netlist, with ideal clocks, no wire load and no repair, so
wires and the clock tree can only make it worse. Synthesis itself reported the clock out of reach by 125 ps
(``LANES`` = 1) and 124 ps (``LANES`` = 2) after its own estimate of wires and the clock tree.

Results
-------

=====================  ==============  ==============
Figure                 ``LANES`` = 2   ``LANES`` = 1
=====================  ==============  ==============
Cells                  93,464          63,338
Registers              18,625          14,713
Cell area (um2)        13,397          9,319
Macro area (um2)       22,015          22,015
Setup WNS (ns)         -0.091          -0.092
Setup TNS (ns)         -39.9           -25.4
Failing endpoints      1,454           769
Hold worst, SS (ns)    0.008           0.008
=====================  ==============  ==============

The cells of each unit were counted in a second pair of runs that kept the unit boundaries
(``make -f tools/tools.mk synth-units``). Their totals are 95,383 and 65,029 cells. The plan's estimate is from
its section on throughput and sizing.

=================  ============  ==============  ==============
Unit               Plan, L = 2   ``LANES`` = 2   ``LANES`` = 1
=================  ============  ==============  ==============
clock_reset        100           64              61
axil_regs          4,000         1,610           1,591
ingest             3,000         3,091           2,964
row_fft (two)      14,000        13,426          7,059
corner_turn (two)  3,000         4,067           8,122
col_fft (two)      24,000        19,981          10,476
correction         14,000        20,244          12,269
stokes             18,000        27,420          17,034
image_out          1,500         4,296           4,300
frame_control      800           1,160           1,130
Top level                        24              23
Total              about 82,000  95,383          65,029
=================  ============  ==============  ==============

The corner turn grows at ``LANES`` = 1 because it stages an even row in flops until the odd row arrives. The
correction unit is about 6,000 cells and the Stokes unit about 9,000 cells over the plan, and image_out is nearly
three times its estimate.

Size
----

The plan expects scan, hold and slew repair to add 10 to 15% between synthesis and placement. That puts
``LANES`` = 2 at about 103,000 to 108,000 placed cells and ``LANES`` = 1 at about 70,000 to 73,000, against the
planned 85,000. ``LANES`` = 2 stays under the 100,000 synthesized cells that would force ``LANES`` = 1, but by the
distance to 85,000 placed cells ``LANES`` = 1 is nearer (about 13,000 below, against about 20,000 above). Note
that ``LANES`` = 1 takes 1,024 cycles a frame, and the specification's throughput goal of 512 cycles a frame
holds only at ``LANES`` = 2. The counts will also grow as the units add the pipeline stages listed below.

Worst paths
-----------

These are the worst setup paths into each unit at ``LANES`` = 2. The units not listed (clock_reset, axil_regs and
both corner turns) pass with more than 270 ps to spare.

===============  ==========  =========  ==================================================================
Unit             Slack (ps)  Failing    Worst path
===============  ==========  =========  ==================================================================
correction       -91.4       494        ``step_macro[4]`` to ``g_lane[1].product[11][22]``: the coefficient
                                        word is chosen between the two capture registers and then
                                        multiplied in the same cycle
image_out        -83.2       93         ``m_axis_tready`` (input, 285 ps budget) to ``out_data[70]``: the
                                        port's ready enables 128 data flops directly
col_fft_y        -68.8       115        ``s4_second`` to ``g_lane[0].u_lane.s4_im[13]``: the stage 4
                                        select fans out to the butterfly adders of the same cycle
col_fft_x        -63.8       103        ``tw1_re[1]`` to ``g_lane[1].u_lane.u_twiddle_1.re_re_low[16]``:
                                        the twiddle register feeds the first multiply stage through a
                                        buffer tree
stokes           -58.9       605        ``hold_valid`` to ``part_high[0][1][17]``: the parity hold select
                                        fans out to the operands of the products in the same cycle
row_fft_y        -37.6       17         ``g_lane[0].u_lane.rot_re[2]`` to ``t2_re[10]``: a rotation and a
                                        carry chain in one stage
frame_control    -35.5       1          ``length[0]`` to ``frame_tag[2]``: the integration length compare
                                        and the tag in one cycle
ingest           -33.8       2          ``s_axis_tvalid`` (input, 320 ps budget) to ``tready_q``: the next
                                        ready is computed from the port's valid in the same cycle
row_fft_x        -27.7       24         ``g_lane[0].u_lane.rot_im[2]`` to ``t2_im[10]``, as above
===============  ==========  =========  ==================================================================

The start of the correction path, as the timer reports it::

   0.00    0.00 ^ u_correction.step_macro[4]$_DFF_P_/CLK (DFFHQNx2_ASAP7_75t_L)
  90.94   90.94 ^ u_correction.step_macro[4]$_DFF_P_/QN (DFFHQNx2_ASAP7_75t_L)
  ...
  55.66  413.89 v _141835_/Y (BUFx4_ASAP7_75t_L)
  ...
         768.55   data arrival time
         677.12   data required time
         -91.44   slack (VIOLATED)

Half of that path is spent before the multiplier starts. In the correction, transform and Stokes units the fix
is a register between the select and the arithmetic. The two stream ports need a skid register, so that the
port signal ends in one flop.

Constraints
-----------

All three modes were read against the ``LANES`` = 2 netlist. ``check_setup`` reports nothing unconstrained in
``func``, ``shift`` or ``capture``. An early sign-off run on the netlist passed the exception and constraint
checks and failed the SDC check only on port budgets that the limits do not name:

.. code-block:: text

   fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.357] ns as written at SS)
   fail input_delay/shift: m_axis_tready, rst_n, s_axil_araddr[10] and 135 more: no [[timing.port]] gives input_ns

These are budgets of the project's own: ``rst_n`` and the scan ports in ``func`` (0.357 ns, half the core
period), and every port in ``shift`` and ``capture`` (3 ns, 30% of the test period). With port entries for
them in the sign-off configuration, a second early run passed all three checks (SIGNOFF PARTIAL, 63,093 timed
endpoints, 326 of them under an exception).

Not checked
-----------

- Hold at the fast corner was not timed, and the slow-corner hold figure has no clock tree behind it.
- No wire load or clock tree entered the slack above, and no timing repair was run.
- The netlist was not compared with the RTL.
