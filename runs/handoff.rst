Hand-off views of the final layout
==================================

``make handoff`` writes the slice's hand-off views from ``build/efi_slice/final`` into ``build/efi_slice/handoff``,
and ``make handoff-check`` reads every view back. The layout is the one recorded in the final sign-off record. Its
stage keys match those that the tree at commit f285f62 gives, and the last change to any stage input before it was
commit 712fd8c, so the layout came from the inputs of 712fd8c. The views below were written with the scripts of
commit 9578a6d (``source.txt`` reads ``commit 9578a6d-dirty``, because other work was open in the tree) and judged
with those of commit e8a66b7, which only reword one waiver's reason.

The layout was not rebuilt. Other edits to the layout scripts were open in the tree, and make would have rebuilt
the layout for them, so both runs kept the final layout as it was::

    rm -rf build/efi_slice/handoff
    make -o build/efi_slice/final/efi_slice.gds build/efi_slice/handoff/clock_latency.txt
    make -j3 -o build/efi_slice/final/efi_slice.gds handoff HANDOFF_THREADS=1          # 2.5 min
    make -j3 -o build/efi_slice/final/efi_slice.gds handoff-check HANDOFF_THREADS=1    # 3.3 min

Views
-----

============================== ==================================================================================
File                           Written by
============================== ==================================================================================
``efi_slice.gds``              the finish stage's stream, with the kit's cells merged (macros as empty cells)
``efi_slice.def``, ``.odb``    the finish stage, copied
``efi_slice.v``                the finish stage's netlist, without fill and taps, copied
``efi_slice_{SS,TT,FF}.spef``  the layout tool's extraction, one session a corner
``efi_slice_{SS,TT,FF}.lib``   the layout tool in the same session, from the mission constraints without drivers
``efi_slice.lef``              the layout tool in the SS session
``efi_slice_{mode}_{corner}``  the timer (OpenSTA), for func, shift and capture at SS, TT and FF
``.sdc``
``grade.tcl``                  the project's grade script, copied
``pin_order.csv``              ``scripts/pin_order.py`` from the final DEF
``clock_latency.txt``          ``scripts/clock_latency.py`` from the final DEF
============================== ==================================================================================

The netlist used to be written again in the SS session, with the fill cells (30 MB against 12 MB), and was not
the netlist that the equivalence run proves. It is now the finish stage's own. The kit has one set of extraction
rules, so the three SPEF files hold the same wires and differ only in their names.

Constraints
-----------

Each written SDC comes from a timer session that reads the final netlist, that corner's SPEF and
``constraints/<mode>.sdc`` with the helper of the sign-off command, and then runs ``write_sdc``. Every value is
resolved in it: the port budgets carry the reference pin that the helper chose, the grade's derates stand as
numbers (late cell delay 1.1025, macros 1.155 and 0.90), and the port driver is named without a library, so the
reader must load the kit's RVT buffer view. None of the nine files sources anything.

The helper picks the register nearest the mean clock arrival at the corner loaded, so the reference pin differs
between corners and modes, much as it does in the sign-off, which loads one corner at a time. For func at SS the
pins are ``u_correction.g_lane[0].im_term[0][15]$_DFF_P_/CLK`` for core_clk (arrival 401.0 ps late, 333.4 ps
early) and ``u_axil_regs.g_coef[3].lane[14]$_DFF_P_/CLK`` for ctrl_clk (456.4 and 372.4 ps). A top that times
the block at one corner must therefore read that corner's SDC.

Timing views
------------

Each corner's view is written in a session that reads only that corner's Liberty, with ``::sdc_view_without_drivers``
set, so that no arc holds the port driver. The judge compares the smallest clock-to-output of each of the 190
outputs across the three views and fails unless every output is faster at TT than at SS and faster at FF than at
TT:

================== ======== ======== ========
Output             SS (ps)  TT (ps)  FF (ps)
================== ======== ======== ========
m_axis_tdata[110]  417.9    312.5    251.6
s_axil_awready     488.1    353.6    276.2
================== ======== ======== ========

At FF the outputs read 0.57 to 0.60 of their SS values, so the FF view does not carry the SS clock-to-output.

Read-back
---------

``make handoff-check`` runs 24 fresh sessions, all at one thread:

- for each mode and corner, the layout tool and the timer read the kit's cells at that corner, the netlist, the
  SPEF and the written SDC, then run ``check_setup -verbose`` and report the worst slacks;
- for each corner, both tools read the kit's technology LEF with the abstract, the timing view and a wrapper that
  instantiates the view's cell, with the block's budgets and ``grade.tcl`` sourced as a top would. The layout tool
  also checks that the abstract's outline equals the DEF's die (306.45 x 171.45 um) and that its 351 signal pins
  are the netlist's ports.

``scripts/handoff_check.py`` then fails on any error or warning that ``scripts/handoff_waivers.txt`` does not
explain, on a session that did not end with ``handoff-check: done`` and exit 0, on an SDC line that still needs
the helper, on the corner order above, and on a port that has paths in the block but none in the wrapper. The run
passed. Worst slacks of the flat sessions (setup/hold, ps):

======== ================= ================= ================= =================
Mode     SS layout tool    SS timer          FF layout tool    FF timer
======== ================= ================= ================= =================
func     2.23 / 30.40      2.23 / 30.44      159.06 / 10.51    159.04 / 10.52
shift    6559.63 / 30.40   6559.90 / 30.44   6754.92 / 10.51   6755.05 / 10.52
capture  6558.31 / 30.40   6558.65 / 30.44   6754.69 / 10.51   6754.79 / 10.52
======== ================= ================= ================= =================

At TT func reads 114.05 / 17.80 in the layout tool and 116.30 / 17.79 in the timer. The func setup of 2.2 ps at SS
is on the layout tool's extraction. The final sign-off record gives +6.9 ps for the sign-off's own extraction and
+3.3 ps for the layout tool's on an earlier layout, so the handed-off SPEF is likely the more pessimistic of
the two here too.

Messages
~~~~~~~~

The read-back left 93 warnings, all explained, and no error:

- 90 times, 10 in each timer session that reads the kit's cells, such as this one::

      Warning 1212: .../asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz line 13156, timing group from output port.

  The kit's SIMPLE Liberty has timing groups on output pins without a related input. The timer skips them, and
  they belong to the kit.
- 3 times (the timer's shift sessions): ``Warning: There are 1673 unconstrained endpoints.`` In shift mode scan_en
  holds the SE pin of the 29 clock gates at 1, and the timer then passes no rising edge through the kit's gate
  (the closing notes for ASAP7 give the same). A trace in the shift session at SS found exactly 1,673 flops behind
  the gates, and 1,501 of the listed endpoints are their scan inputs. The other 172 were not traced. The sign-off
  times them. The layout tool's own ``check_setup`` does not report them.

The writing sessions are not judged. Each corner's view session warns once that the technology LEF gives no
resistance for the V9 via and guesses it from its size. V9 joins the supply straps only, and no signal net uses it.
The GDS stream log, from the finish stage, warns that the DEF's 1 nm unit differs from the layout's 0.25 nm unit.

Abstract against flat timing
----------------------------

The wrapper's budgets are the block's own func budgets, moved from each reference pin to the clock port, since
the view's arcs already contain the clock tree: an input's max delay grows by the reference pin's late arrival and
its min delay by the early one, and an output's delays shrink by the same. The view times the ctrl_clk ports
against core_clk, so those paths get a two-cycle multicycle path (setup 2, hold 1). Each row below is one of the
three ports of an interface with the worst flat slack, by the timer, taken from ``check/compare.tsv``:

====== ========= ===== ================== ========= ============= ==========
Corner Interface Check Port               Flat (ps) Abstract (ps) Difference
====== ========= ===== ================== ========= ============= ==========
SS     s_axis    setup s_axis_tdata[62]   5.46      5.58          +0.12
SS     s_axis    hold  s_axis_tlast       50.89     50.68         -0.21
SS     m_axis    setup m_axis_tready      7.02      7.02          0.00
SS     m_axis    setup m_axis_tvalid      85.27     82.83         -2.44
SS     m_axis    hold  m_axis_tdata[110]  92.13     91.88         -0.25
SS     s_axil    setup s_axil_arvalid     289.95    253.76        -36.19
SS     s_axil    hold  s_axil_araddr[5]   85.70     49.59         -36.11
SS     s_axil    hold  s_axil_wvalid      89.78     49.52         -40.26
SS     sync_in   setup sync_in            31.27     31.41         +0.14
SS     sync_in   hold  sync_in            77.80     77.71         -0.09
FF     s_axis    setup s_axis_tvalid      178.24    178.23        -0.01
FF     s_axis    hold  s_axis_tdata[19]   24.00     23.92         -0.08
FF     m_axis    setup m_axis_tvalid      237.08    234.46        -2.62
FF     m_axis    hold  m_axis_tdata[110]  46.24     46.16         -0.08
FF     s_axil    setup s_axil_arvalid     480.28    462.11        -18.17
FF     s_axil    hold  s_axil_araddr[5]   33.33     15.23         -18.10
FF     sync_in   setup sync_in            159.04    159.02        -0.02
FF     sync_in   hold  sync_in            27.50     27.49         -0.01
====== ========= ===== ================== ========= ============= ==========

The inputs into core_clk registers (s_axis, m_axis_tready, sync_in) and the output holds agree within 0.5 ps.
The three causes of the larger differences are these:

- The AXI4-Lite ports read 36 ps worse at SS and 18 ps worse at FF. In flat timing the reference register and the
  capturing register share the ctrl_clk path from the divider, and the timer takes back 36.0 ps of clock
  reconvergence pessimism at SS. The view cannot carry that credit. The error is pessimistic, but it leaves only
  15.2 ps of the 33.3 ps hold margin on ``s_axil_araddr[5]`` at FF.
- The output setups read 2.4 to 2.6 ps worse. The view's clock-to-output arcs carry no derate (the late arc of
  ``m_axis_tvalid`` is 641.4 ps at SS against 704.7 ps in flat timing), while its setup and hold checks already
  hold the grade. The grade sourced at the top derates the whole arc by the cell factor 1.1025, wires included,
  where flat timing derates the wires by 1.05.
- Without the grade at the top, the outputs read 64 ps better for setup and 22 ps better for hold at SS than flat
  timing does (seen in a first wrapper run). The grade must be sourced at the top, as the integration notes say.

The view also loses the ctrl_clk period. A top that times the AXI4-Lite ports against a divided clock must give
them two core cycles, or they read 714 ps short.

Check of the check
------------------

The judge was run once on a copy of the views with faults put in: the func SDC at SS with the budgets of
``s_axis_tvalid`` taken out, a budget on a port that does not exist and a ``source /opt/signoff/sdc.tcl`` line, the
SS view copied over the FF view, and an abstract without the ``sync_in`` pin. Only the func sessions at SS were
run on it. The judge failed with these faults, besides the sessions that were not run::

    fault: flat_func_SS.layout.log: [WARNING STA-0366] port 'no_such_port' not found.
    fault: flat_func_SS.timer.log: Warning: There is 1 input port missing set_input_delay.
    fault: wrapper_SS.layout.log ended with 'exit 1'
    fault: wrapper_SS.layout.log: Error: handoff_check.tcl, 86 handoff-check: the abstract's pins differ from the netlist's ports
    fault: efi_slice_func_SS.sdc:1242 still needs the sign-off helper: source /opt/signoff/sdc.tcl
    fault: 190 outputs are no faster at FF than at SS, such as m_axis_tdata[0] 446.6 ps, ...
    FAIL (16 faults)

Not checked
-----------

- The GDS was not read back. Only the stream's own check that no kit cell stayed empty ran, in the finish stage.
- The abstract's pin shapes and obstructions were not compared with the DEF, only its outline and pin names. It has
  no antenna values.
- The wrapper was compared at SS and FF in func only. TT was read back but not compared, and the test modes have no
  timing view.
- The views were not given to the sign-off command, and the SPEF was not compared with the sign-off's extraction.
- ``clock_latency.txt`` was written by the working tree's ``scripts/clock_latency.py``, which another edit had
  open. Its figures equal those of the earlier hand-off.

Release 1.0
-----------

The Release 1.0 run wrote and read back the views again, from a clean clone of commit 84e244f and its own layout
(floorplan a), with ``make handoff`` (6.2 minutes) and ``make handoff-check`` (5.5 minutes) at 8 threads.
``make handoff-check`` ended with ``handoff-check: PASS (every view read back, every message explained)``. The
comparison of the abstract with flat timing in the wrapper gave the same pattern as above, for example at SS::

    corner  interface  check  port            flat_ps  abstract_ps  difference_ps
    SS      s_axis     setup  s_axis_tvalid   15.54    15.53        -0.01
    SS      m_axis     setup  m_axis_tvalid   77.13    74.0         -3.13
    SS      s_axil     setup  s_axil_arvalid  254.59   216.93       -37.66
    SS      sync_in    setup  sync_in         17.22    17.26        0.04

The causes are those given above: the grade's cell derate on the whole output arc, and the clock-path
pessimism that flat timing takes back on the AXI4-Lite ports. The same items as above were left unchecked.

Release 1.1
-----------

The Release 1.1 run wrote the views of the patched layout (``build/efi_slice_eco1/handoff``) from a clean clone
of commit 80e6976, with ``make handoff`` (8.9 minutes) and ``make handoff-check`` (5.1 minutes) at 8 threads.
``make handoff-check`` ended with ``handoff-check: PASS (every view read back, every message explained)``. The
pin order equals ``doc/handoff/pin_order.csv``, and the comparison in the wrapper gave the Release 1.0 figures
within 0.01 ps, for example at SS::

    corner  interface  check  port            flat_ps  abstract_ps  difference_ps
    SS      s_axis     setup  s_axis_tvalid   15.54    15.53        -0.01
    SS      m_axis     setup  m_axis_tvalid   77.12    74.0         -3.12
    SS      s_axil     setup  s_axil_arvalid  254.59   216.93       -37.66
    SS      sync_in    setup  sync_in         17.22    17.26        0.04
