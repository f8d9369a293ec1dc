First routed layout
===================

The slice was taken from synthesis to GDS at ``LANES`` = 1 on the RTL with the shortened paths in correction,
ingest and framing and the constraints that bound the reset-to-handshake paths by the reset pin's cycle, with
eight threads: ``make finish`` after ``make synth``. The stages after placement are the
clock tree (``cts``), routing (``route``), the routed repair (``eco``) and finishing (``finish``), which writes
``build/efi_slice/final/efi_slice.def``, ``.v`` and ``.gds``. ``make routed-picture`` draws
``doc/figures/efi_slice_routed.png`` from the final DEF.

Macro pins off the tracks
-------------------------

The first route, on the netlist before the path fixes, stopped in the detailed router::

    [ERROR DRT-0073] No access point for u_stokes.u_ram_s0_p0.u_macro/rd_out[0] (fakeram7_256x256).
    4144 pins have none ... 4144 pins of blocks lie on no track of their layer

The macro pins are 24 nm squares on M4, 60 nm above a multiple of 48 nm from the macro's lower edge (or below
its upper edge, when the macro is flipped), and the M4 tracks lie at 12 nm plus multiples of 48 nm. The
floorplan places the macros at origins that are not on that grid, so no pin of any macro lies on a track. Moving
each macro by less than 48 nm toward the middle of the core, to the nearest origin that puts its pins on the
tracks (a multiple of 48 nm for N and FN, 24 nm past one for S and FS), cured it. The layout below was made with
that move. The floorplan script does not make it yet, so ``make finish`` from a clean build still stops at the
same error.

Results
-------

Timing is on extracted wires at both corners with the grade derates, and on placement estimates for the
first two columns. Hold repair ran at both corners with a 15 ps margin after the tree, 10 ps on the global
routes and 5 ps after routing.

==============================  ============  ============  ============  ============
Figure                          Placement     Clock tree    Routed        Routed repair
==============================  ============  ============  ============  ============
Setup WNS, slow (ps)            -63.3         -86.3         -82.3         -77.6
Setup TNS, slow (ps)            -45,852       -112,783      -92,329       -85,169
Setup WNS, fast (ps)                          115.0         118.1         116.8
Hold worst, slow (ps)                         2.3           17.1          21.0
Hold worst, fast (ps)                         -1.5          3.4           4.2
core_clk insertion, slow (ps)                 364           380           368
core_clk skew, slow / fast (ps)               19 / 15       28 / 18       24 / 18
ctrl_clk insertion, slow (ps)                 468           475           464
Cells                           86,515        100,659       102,378       102,437
Utilization                     67.6%         70.1%         70.5%         70.2%
Run time (min)                  0.3           0.5           0.4           0.4
==============================  ============  ============  ============  ============

Placement times ideal clocks. Hold repair added 13,419 buffers after the tree, 1,717 on the global routes and
59 after routing. Global routing ended with 30 gcell edges over the adjusted capacity, each with free tracks
left, so no edge overflowed. The detailed router ended with two markers, both on the clock pin's own shape on
M5::

    violation type: Width Table  srcs: net:core_clk  bbox = (151.1400, 0.0000) - (151.1880, 0.8000) on Layer M5
    violation type: Min Area     srcs: net:core_clk  bbox = (151.1520, 0.5650) - (151.1760, 0.6190) on Layer M5

The pin is 48 nm wide, which M5's width table does not allow. The kit has no antenna rules, so the antenna
checks find nothing.

Sign-off on the final layout (``signoff run signoff/efi_slice.toml --only slack,electrical``) gave::

    fail setup/func/SS: -0.06402 ns (at least 0), u_correction.g_lane[0].common[3][1]$_DFF_P_/QN to
        u_correction.g_lane[0].result[2][0]$_DFF_P_/D; 2297 of 30492 endpoints miss, by 57.8 ns in all
    fail hold/func/FF: -0.001956 ns (at least 0), u_stokes.scaled[0][3][7]$_DFF_P_/QN to
        u_stokes.scaled[0][3][9]$_DFF_P_/SI; 1 of 30492 endpoints miss
    fail hold/shift/FF: -0.012517 ns (at least 0), u_axil_regs.g_coef[3].lane[0]$_DFF_P_/QN to
        u_correction.mem_wdata[107]$_DFFE_PP_/SI; 91 of 30492 endpoints miss
    fail slew/func/SS: 651 pins over; worst u_axil_regs.g_mask[0].u_gate.u_icg/SE 0.2739 ns (at most 0.075)

The output budgets now pass in every mode. The slew misses are on the ``scan_en`` tree. On earlier layouts of
the RTL before the reset-path bound they counted 6,806 pins at SS before the tree was repaired with the port
free, 166 after the repair at the clock tree stage alone and 97 with the repair at routing as well, so the
count moves from layout to layout. The clocks check passed on an earlier layout, with mean arrivals of 357 ps
(core_clk) and 448 ps (ctrl_clk) at SS, and the routing check passed on the layout before that.

What fails
----------

- Setup misses by 64 ps in sign-off (78 ps in the flow's own timing) at the slow corner, over 2,297
  endpoints, the worst in ``u_correction``. Mission hold misses by 2 ps at one scan link at FF.
- The ``scan_en`` tree still breaks the 75 ps slew limit, worst at the clock gates' SE pins.
- ctrl_clk insertion is over its 450 ps limit, and the worst slew of the tree (48 to 52 ps, at the input of the
  clock pin buffer or of a leaf) is over 45 ps. The clock tree record gives the causes.
- The routed repair gains little setup. Its first timing of the routed database, before any edit, reads about
  30 ps better setup at the slow corner and 70 ps better at the fast one than the routing stage's timing of
  the same database, and the cause is not known. The final figures of both stages agree with each other.
- Scan shift and capture are not repaired by the flow, which times the mission mode alone. The ctrl flops are
  clocked straight from core_clk in those modes, so a few scan links from ``u_axil_regs`` into the core domain
  miss hold there.

What was not checked
--------------------

Only the sign-off groups named above were run on these layouts. DRC, LVS, equivalence, gate simulation, power
and drop were not run on them, and the GDS was checked only for cells without a drawn layout, of which the
macros alone are left empty.
