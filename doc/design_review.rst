Design review
=============

The architecture was reviewed before design work, and again later, by working
concrete cases through it. Each finding below shows a case that failed on the
plan as it then stood, the change that was made, and the test or run that now
covers it. Bench runs are named by their ``+test=`` argument. A finding whose
covering run does not pass yet is listed under Open items in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frames 513 cycles apart: pair 0 of frame n+1 reads a plane macro in the cycle in which pair 510 of frame n writes it, and one access is lost.
     - serious
     - The macro follows the pair index, and a pair arriving in the other cycle parity waits one cycle in a pair-wide register.
     - bench ``gaps`` (odd gaps between and inside frames, images against the model)
   * - DR-2
     - An integration of two frames at full rate: the previous dump ends about 5 cycles too late, so every second image is lost.
     - serious
     - The shortest integration is 3 frames, and the stall tolerance of the image receiver is stated.
     - bench ``workload`` (length 3, no overrun) and ``stall`` (stalls up to the tolerance, then an overrun)
   * - DR-3
     - A source paced at one beat every 8 cycles: the zero row pairs at the end of a frame stall the ingest, and a frame takes about 730 cycles.
     - serious
     - Row pairs are presented interleaved (0, 8, 1, 9, ...), so a zero pair follows every data pair.
     - bench ``paced`` (512 cycles a frame measured)
   * - DR-4
     - Shadow coefficients loaded, swap requested, next coefficient write held until the swap: no integration boundary comes and AXI4-Lite locks.
     - serious
     - A coefficient write during a pending swap completes with SLVERR, a status bit shows the pending swap, and the swap is taken at once while the slice is not accumulating.
     - bench ``coef``
   * - DR-5
     - From power-up the divider was held in reset, so the ctrl registers saw no edge and were unknown when the core read them.
     - serious
     - The divider runs through reset, ctrl leaves reset first and the core two cycles later, and handshake outputs fall with reset at once.
     - four-state reset simulation; bench ``reset``
   * - DR-6
     - An asynchronous release reaches two slices on either side of a core edge, so their ctrl_clk edges are 714 ps apart.
     - serious
     - ``rst_n`` is released synchronously with an input budget and timed recovery and removal, and the divider phase is set on a fixed edge after the release.
     - timing run (recovery and removal); bench ``reset`` (first AXI4-Lite access on the stated edge)
   * - DR-7
     - The first frame of an integration has an early ``tlast`` and is dropped, so the next frame adds onto old plane contents or the count slips.
     - serious
     - A malformed frame is padded or cut to length and carried on marked void. It adds nothing, and a void first frame writes zeros.
     - bench ``tlast`` (early and late, on a first frame and in mid-integration)
   * - DR-8
     - At L = 1 the two pixels of a plane word come 32 cycles apart, and the second first-frame write replaces the first pixel with stale data.
     - serious
     - At L = 1 the first frame still reads the word and replaces only its own half.
     - the bench at L = 1, run in CI outside sign-off
   * - DR-9
     - A core reset while beat 500 waits with ``tready`` low: ``tvalid`` falls without a handshake and the receiver joins two images.
     - serious
     - The core reset first closes the open image with one beat that carries ``tlast`` and the abort flag.
     - bench ``core_reset``
   * - DR-10
     - Two sinks that share only the first 70 ps of the tree: derates alone spread their arrivals by 41 ps, and uncertainty adds 20.
     - serious
     - Insertion delay and skew are measured as sink arrivals at each corner without derates or uncertainty.
     - own check ``clock_latency`` at SS, TT and FF on the routed layout, run by ``make signoff`` on both layouts (``runs/release_1_1.rst``)
   * - DR-11
     - The corner-turn band carries about 2.9 W/mm2 of macro power; single feed points every 40 um give about 3.1% of drop.
     - serious
     - Each rail is fed over 16 um bump pads on its M9 straps on a 40 um grid, and the grid is checked by an IR run at the floorplan stage.
     - IR run at the floorplan stage; the sign-off IR check later
   * - DR-12
     - Eight separate mask word writes give one frame a half-old mask.
     - minor
     - A commit bit, taken at the next frame start.
     - bench ``mask``
   * - DR-13
     - A mean from first input to last output counts the pipeline fill: at least 608 cycles a frame.
     - minor
     - The figure is the mean interval between accepted frame starts after the first integration.
     - bench ``workload`` (``FIGURE frame_cycles``)
   * - DR-14
     - A clock gate after the divider, with its enable tied, passes no edge in the timer and hides the ctrl domain.
     - minor
     - A clock buffer cell after the divider register carries the generated clock.
     - placed timing report, which shows ctrl paths
   * - DR-15
     - Accumulator saturation was silent.
     - minor
     - A sticky SATURATION error bit.
     - bench ``saturation``
   * - DR-16
     - The unit estimates summed to about 82,000 cells before kept registers, scan and repair, not 85,000 placed.
     - minor
     - Figures corrected; more than about 100,000 synthesized cells at L = 2 sends L to 1.
     - trial synthesis count in the run records

Second review
-------------

These cases were found later by reading the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is timed by neither mode, and there the ctrl domain is clocked earlier than in ``func``, so a ctrl-to-core path with 20 ps of hold slack in ``func`` has about -50 ps.
     - serious
     - A third timing mode, ``capture``, with the ctrl domain on core_clk through the multiplexer, timed and repaired at both corners.
     - timing run in mode ``capture``
   * - DR-18
     - Enable cleared and a swap requested 20 cycles after the last frame of an integration is accepted: the swap is taken at once and the frames still in the pipeline are corrected with the new set.
     - serious
     - The slice counts as not accumulating only when no accumulated frame remains between ingest and the plane write.
     - bench ``coef`` (swap after disable with frames in flight)
   * - DR-19
     - A sync realigns the count in mid-integration, and the fate of the partial sum (a short image, or none) was not defined.
     - serious
     - A realigning sync discards the unfinished integration: no plane swap and no image, and a pending coefficient swap is taken there.
     - bench ``sync``
   * - DR-20
     - Which frame a sync marks was ambiguous, so timing distribution and the slice could disagree by one frame for ever without a loss of sync.
     - serious
     - A sync edge marks the frame that starts in the same cycle or the next one to start; the window is in the interface specification.
     - bench ``sync`` (sync in the cycle of beat 0, and between frame starts)
   * - DR-21
     - A core reset set and cleared by software while the image receiver stalls is either lost or cuts the packet.
     - serious
     - The request is latched, the held beat and the abort beat complete, then a core reset of fixed length follows, with a busy status bit that defines its minimum length.
     - bench ``core_reset``

Layout review
-------------

These cases were found on the routed layout and in the four-state bench.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - Trunk nets routed among the signals: in the crowded macro channels the detailed router moves 16 of 148 trunk nets off their M5/M6 global routes, 340 um onto M7 and 126 um onto M4, so the grade's trunk report fails.
     - serious
     - The trunk is routed first and alone between M5 and M6, nets with a wire beyond the 1 um stack reach are routed again with M2 to M4 blocked around that wire, and the trunk is held as fixed wiring while the signals route and in the routed repair.
     - own ``clock_trunk`` and the grade's trunk report in the release run (``runs/release_1_0.rst``)
   * - DR-23
     - The 84 um macros stacked two high fix the core at 170 um, so at 63% starting utilization the outline is 1.79:1 against about 2:1.
     - moderate
     - Floorplan a: no two 84 um macros share a column, the corner-turn macros stand in rows of their own, and the coefficient and plane macros stand as pinwheels (``runs/outline_trials.rst``, trials a and b).
     - floorplan check and own ``outline`` in the release run
   * - DR-24
     - After reset, frames taken while the slice is disabled are corrected with the unwritten coefficient set, and a clip from the macros' power-up contents sets the sticky CLIP bit.
     - minor
     - ECO 1 (Release 1.1) gates the clip of each pair with its frame's accum and void bits, so only accumulated frames report a clip. The specification and the register map tell you to load and swap a set before you set ENABLE. Release 1.0 is unchanged and still needs ERROR cleared after the first swap.
     - bench ``saturation`` on the patched design (a clipping frame taken while disabled, while waiting for a sync, accumulated and void); four-state bench, 12 of 12 at L = 1 and 2 (``runs/four_state_bench.rst``, section ECO 1); ``runs/eco1.rst``

Review of the full-rate derivative
----------------------------------

These cases were found while the plan for the derivative at L = 2 was fixed.
Its runs are in ``runs/derivative_l2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The clock cap has no budget on the longer trunk: Release 1.x reaches 373.1 ps at SS over about 324 um from the pin to the farthest sink, and the derivative's 344 um, scaled pro rata, gives about 396 ps against the 380 ps cap.
     - serious
     - A budget by stage from the measured stages of Release 1.1 (specification, section Clock budget), and a tree on the derivative's outline that meets 380 ps at SS before the outline is frozen. The LVT tree of Release 1.x reached 393.5 ps there; built of SLVT buffers it reached 356.7 ps at the tree stage. Routed, five tree pins then read up to 53 ps of slew, so the builder aims at 30 ps and every tree buffer on a branch of over 50 um is a BUFx24: routed, core_clk reads 364.2 ps and every clock pin is within 45 ps on the own check's extraction of that time, which took every via as a short; with the vias' resistance one pin reads 47.9 ps (DR-53).
     - the tree trials in ``runs/derivative_l2.rst``, ``scripts/clock_stages.py`` on the routed layout, and own ``clock_latency`` at every corner on the routed layout
   * - DR-26
     - The plan said the macros stay one high "as in floorplan a" while its floorplan section still described two-high bands, so the derivative's macro rows and logic columns could not be worked out from it.
     - serious
     - The plan names floorplan a as built, and a placement trial of each option (its pinwheels scaled, and two-high columns) chooses between them.
     - the trials ``pinwheels`` and ``stacks`` (``make l2-trial-pinwheels``, ``make l2-trial-stacks``) and the choice recorded in ``runs/derivative_l2.rst``
   * - DR-27
     - A 6-thread L = 2 layout beside the 8-thread L = 1 layout would double the CI time, since 1.5 times the cells on 6 threads is about twice the work per thread.
     - moderate
     - The L = 1 layout keeps 8 threads, and the L = 2 layout gets the other 7 of the 15 cores.
     - the CI time recorded for the derivative in ``runs/derivative_l2.rst``
   * - DR-28
     - The derivative's table named the mode ``capture``, while the plan named only ``func`` and ``shift``.
     - moderate
     - The plan lists the three modes of Release 1.1 and the capture clock at the shift clock's rate.
     - ``signoff run`` of ``efi_slice_l2`` in every mode
   * - DR-29
     - Twice the datapath work a cycle at the same 63% utilization raises the logic's current density, while the macro figures for IR stay fixed, and Release 1.x already reads 1.76% of drop on VDD against 2%.
     - moderate
     - An IR run at placement with the workload's activity at L = 2 and the bump-pad feeds (``make l2-place-ir``) sets the strap pitch.
     - that run and the sign-off ``ir`` check of ``efi_slice_l2``

Review of the derivative's first pass
-------------------------------------

These cases were found on the first full pass of the derivative, before it was
released as Release 2.0. Its runs are in ``runs/release_2_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The clock port reads 45.0 ps of slew at SS against the 45 ps limit. Rounded to a tenth, the figure does not show on which side of the limit it lies, and it holds only for the port driver and load that the limits assume.
     - moderate
     - The grade's trunk report gives the worst clock pin slew of each mode and corner unrounded, and breaks the port's slew down into the driver and load of the limits, the port wire and the pin buffer. The integration notes state what the chip's clock driver must meet.
     - own ``clock_slew`` and ``clock_trunk`` on the release layout, ``runs/grade_l2_clock_trunk.txt``
   * - DR-31
     - The derivative takes 1.74% of VDD and 1.80% of VSS of the 2% drop budget, so the chip's grid and bumps are left 0.26% and 0.20%, less on VSS than the 0.32% of Release 1.1. A chip grid sized by the notes of Release 1.1 would break the budget on VSS.
     - serious
     - The integration notes give the pad grid of Release 2.0, the share in per cent and millivolts, and what it asks of the chip's grid and bumps.
     - sign-off ``ir`` and own ``bump_sources`` on the release layout
   * - DR-32
     - The hand-off GDS is checked only by the stream, which stops on a cell without layout. A GDS that lost a macro reference or carries another top cell would be handed over unseen.
     - moderate
     - ``make handoff-check`` reads the GDS back in KLayout against the signed-off DEF: one top cell under the release's name, the die box, every master and its number of placements, and no layer outside the kit's layer map.
     - the read-back of Release 1.1 and 2.0 in the release run; the copy with one macro removed in ``runs/release_2_0.rst``; ``tests/unit/gds_readback``
   * - DR-33
     - Release 2.0 is a different layout, outline and pin order from Release 1.1. Under the one cell name ``efi_slice``, a chip library that holds both, or a stale view, binds the wrong layout without an error, because a GDS merge, a LEF and a Liberty library each take a cell by its name.
     - serious
     - Every view of Release 2.0 carries the cell name ``efi_slice_l2``, and so does every file name. ``make handoff-check`` fails on a view under another name and on a DEF or netlist that differs from the signed-off file beyond the name.
     - ``make handoff-check`` on Release 2.0 in the release run; ``tests/unit/handoff_check``

Review of drop and power recovery
---------------------------------

These cases were found when Release 2.0's drop and power were read back for
Release 2.1 (``runs/recovery_l2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-34
     - Release 2.0's worst drop, 12.2 mV on VDD and 12.6 mV on VSS, sits at tree buffers and flops on row ends beside macro halos, 3 to 5 um along the M1 and M2 rails from the nearest via stack, and the flow's drop estimate at placement read only 2.6 and 2.7 mV there, because the tree buffer does not exist at placement and the estimate carries no tree power.
     - serious
     - A pair of M5 straps with their via stacks stands 0.09 um inside each row end beside a macro (``flow/settings/l2_power/power.tcl``), tried first on Release 2.0's routed layout. The estimate can also be solved on the clock tree stage (``make l2p-cts-ir``).
     - the drop check on Release 2.0's layout with the feeds, and sign-off ``ir`` of ``efi_slice_l2_power`` (``runs/recovery_l2.rst``)
   * - DR-35
     - Each macro takes 1.345 pJ on every clock edge, enabled or not: 60.3 mW of Release 2.0's 225.8 mW, while the corner-turn macros are enabled in under a quarter of the cycles and the shadow coefficient macros in none.
     - serious
     - Each macro wrapper gates the macro clock with ``ce`` through the clock gate wrapper, scan enable as its test enable. The gate stands one level up the tree from the macro buffer, so the macro keeps its clock arrival.
     - sign-off ``power``, ``slack``, ``equiv`` and ``bench`` of ``efi_slice_l2_power``
   * - DR-36
     - The sign-off's power window ends with a drain in which most of the datapath is idle, so a saving that holds only there would pass. Over a window that ends before the last frame starts, Release 2.0 draws 228.2 mW, more than its 225.8 mW.
     - moderate
     - The power check also runs over the steady window (``signoff/windows/steady.toml``), for both releases, and the saving is judged there too.
     - ``signoff run ... --only power -D window=steady`` on both layouts (``runs/release_2_1.rst``)
   * - DR-37
     - A weaker tree or a tree buffer moved out of the strip could take the drop down, but the derivative's first pass with weaker trees failed the 45 ps slew, and a moved leaf buffer lengthens its leaf nets.
     - moderate
     - The tree keeps the settings of Release 2.0. The grid alone supplies the gain.
     - own ``clock_slew`` and ``clock_latency`` on Release 2.1
   * - DR-38
     - An area goal alone does not hold a drop-in's outline: the floorplan sizes the core from the netlist's area, and the macros' columns from their units' areas, so a netlist with the gates moves the die, the macros and the pins.
     - serious
     - The die's width and height are goals of the limits. The floorplan of Release 2.1 reads die, rows, pins and macros from that of Release 2.0, and the own check ``dropin`` compares pins, macros and mean clock arrivals with Release 2.0's.
     - sign-off ``goals``, own ``dropin`` (seen to fail on a moved pin in ``tests/unit/dropin``), ``check_floorplan`` against the reference
   * - DR-39
     - Settings shared by both layouts would change the released layouts of 1.0, 1.1 and 2.0 with those of Release 2.1.
     - serious
     - Release 2.1's settings stand in ``flow/settings/l2_power``, read after those of 2.0. The new stage scripts run only where a build names them, and the stage keys of the other layouts are unchanged.
     - the final DEFs of 1.0, 1.1 and 2.0 byte for byte those of the Release 2.0 run (``runs/release_2_1.rst``)
   * - DR-40
     - The 60,519 repair and hold buffers of Release 2.0 draw 20.9 mW.
     - minor
     - Not changed: the macro clock gates save several times the goal's 9.8 mW on both windows, and a buffer change would move timing that Release 2.0 closed. The figure of Release 2.1 is given by class in its record.
     - ``scripts/power_classes.py`` on both releases
   * - DR-41
     - Release 2.0's hand-off writes ``pin_order.csv``, ``clock_latency.txt``, ``grade.tcl`` and ``source.txt`` without the cell name, so files of two releases can be mixed in one library folder.
     - moderate
     - Every file name of a release's views carries its cell name.
     - ``make handoff`` and ``make handoff-check`` of Release 2.1
   * - DR-42
     - The scan_en tree is repaired on the global routes and then kept from later repair. In Release 2.1's
       layouts the detailed routes of a few of its nets read up to 94 ps at SS against the 75 ps limit, so a
       margin on the global routes alone does not hold it.
     - serious
     - A routed-repair step repairs the tree again on its extracted routed wires and routes the edits
       (``flow/eco_scan.tcl``).
     - sign-off ``electrical`` of ``efi_slice_l2_power`` (``runs/recovery_l2.rst``)
   * - DR-43
     - The repeater on the long ctrl_clk branch of Release 2.1 leaves its insertion a few ps under the 450 ps
       limit, and the figure moves by up to 5 ps with the routes.
     - moderate
     - Listed. A layout whose routes take it over the limit fails the own check ``clock_latency``.
     - own ``clock_latency`` on every layout of Release 2.1


Review of spare cells and metal revision
----------------------------------------

The plan for Release 2.2 was reviewed before its layout was built. The first
five cases are that review's. The last four are what the review found left open
by Release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 8 34 9 27 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - The bench's register test reads eight unmapped words and expects SLVERR and 0 from each, the first at
       0x0028. On Release 2.2 that read returns OKAY and the base-layer byte, so the bench, the gate-level run
       and CI fail.
     - serious
     - The bench patch of Release 2.2 checks REVISION's value at 0x0028 and SLVERR on a write to it, and probes
       0x002C as the unmapped word. The interface specification lists REVISION.
     - sign-off ``bench`` and ``gatesim`` of ``efi_slice_l2_spare``; ``make l2s-bench`` in CI; the patched
       bench seen to fail at 0x0028 on Release 2.1's RTL
   * - DR-45
     - Release 2.1 is 3.0 ps early at SS against Release 2.0. A drop-in window taken from 2.1 lets a revision
       at 334.0 ps (SS) and 211.5 ps (FF) pass while it is 12.0 and 11.1 ps early against 2.0, the point that
       the chip's tree was balanced to, and each later revision could drift another 10 ps.
     - moderate
     - Every drop-in keeps its mean core_clk arrival within 10 ps of Release 2.0's (346.0, 265.6 and
       222.6 ps at SS, TT and FF). Release 2.2's first layout came out 12.3 ps early at SS, and a buffer in
       front of the tree's root puts it back.
     - own ``dropin`` of Release 2.2 against Release 2.0's references
   * - DR-46
     - The limits carry no insertion cap below 450 ps, and sign-off judges slack against 0. A revision at
       2.1's 448.2 ps ctrl_clk insertion and +4.6 ps aged setup passes, and its first metal change, whose
       reroutes moved 2.1's insertion by 4.5 ps, breaks 450 ps.
     - moderate
     - The specification sets ctrl_clk insertion at most 440 ps and setup and aged setup at least +5 ps at SS
       for Release 2.2 and its metal revisions. The locked limits carry the setup goal, and the own checks
       ``clock_latency`` and ``aged_timing`` take the cap and the margin (``--insertion-limit``,
       ``--setup-margin-ps``).
     - sign-off ``goals`` of ``efi_slice_l2_spare``; both own checks seen to fail on Release 2.1's layout
       (448.2 ps over 440, +4.6 ps under 5)
   * - DR-47
     - The flow keeps cells from repair by the dont-touch mark, and the tree builder stops with an error on a
       flop that carries it.
     - moderate
     - Only the spare gates and their tie cells carry the mark. The spare flops are left free, and repair
       cannot size them, because scan flops are barred from its cells.
     - the clock tree stage of every Release 2.2 build; own ``spares`` (flops on their tree, in a chain)
   * - DR-48
     - 80 clusters is the cell area over 400 um\ :sup:`2`, which ignores the narrow columns. Shared by area,
       the 8.6 um ``image_out`` strip gets 4 clusters 43 um apart, so a cell there lies up to 21 um from the
       nearest.
     - minor
     - Clusters are counted rectangle by rectangle of the free area on a grid of at most 20 um: 106 in the
       five logic columns and 18 more in the macro channels, which hold about 6,900 cells of Release 2.1.
     - own ``spares``, which measures every cell's distance to its nearest cluster
   * - DR-49
     - Release 2.1 places its row-end feeds at typed coordinates, so a floorplan whose rows end elsewhere
       would get feeds in the wrong places without an error.
     - moderate
     - The feeds are placed at every row end that faces a macro within 2 um, found from the floorplan's rows
       and macros, and the power stage stops if it finds none.
     - Release 2.1 rebuilt with the change: final DEF ``c44ac98e``, byte for byte unchanged
   * - DR-50
     - The twelve-run four-state bench was never run on Release 2.1's patched source.
     - minor
     - ``make l2p-four-state`` runs it: 12 of 12 passed. ``make l2s-four-state`` does the same for Release 2.2.
     - ``make l2p-four-state``, ``make l2s-four-state``
   * - DR-51
     - The read-back's explanation of the shift mode's untimed endpoints counts the 29 clock gates of Release
       2.0, where Release 2.1 has 45.
     - minor
     - The explanation gives both counts. Release 2.1's read-back was judged again on its release logs with
       the corrected text, and passed.
     - ``doc/handoff/efi_slice_l2_r1_handoff_check.txt``
   * - DR-52
     - Release 2.1 keeps 1.8 ps of ctrl_clk insertion and +4.6 ps of aged setup at SS, too little for a
       metal change.
     - moderate
     - The causes are in the run record "Margins of Release 2.1". The ctrl_clk source cells take SLVT cells
       after the tree is built, and the routed repair aims at 14 ps. A weaker core_clk tree is not used.
     - own ``clock_latency`` and ``aged_timing`` of Release 2.2, sign-off ``goals``
   * - DR-53
     - The own clock slew check extracted the routed wires with every via as a short, where the sign-off's
       extraction gives each cut the kit's resistance, and the sign-off's ``electrical`` check leaves the
       constraints' 45 ps clock-path limit out. Tree pins over the limit on the sign-off's wires passed
       both: up to 49.4 ps on Release 1.x, 47.9 on 2.0, 50.0 on 2.1 and 47.4 on 2.2.
     - serious
     - The own check extracts with the kit's via resistance and fails those layouts. Release 2.2 takes a
       clock slew stage between routing and the routed repair, which measures on the same extraction and
       strengthens every tree net with a pin over 44 ps, and every layout takes it, a clock gate one size
       up where it drives such a net. The routed repair then counts the port budgets from the register at
       the mean arrival on the routed wires, as sign-off does. The layouts handed over as Releases 1.0 to
       2.1 keep their misses, listed in the README's known issues.
     - own ``clock_slew`` on the five layouts (``runs/clock_slew.rst``)
   * - DR-54
     - The own checks that judge or report clock arrival and slack (``clock_latency``, the grade's trunk
       report, ``aged_timing``, ``unaged_hold``, ``dropin``, the hand-off latency table) and the hand-off
       views still took every via as a short. On the sign-off's wires Release 2.2's core_clk reached
       391.1 ps at SS, over the 380 ps cap, below the clock slew stage's repeater, where the check read
       377.8 ps; the handed tables of Releases 1.x to 2.1 are 9 to 10 ps early.
     - serious
     - Every extraction that times the routed wires takes the kit's via resistance, and the drop-in check
       compares only tables measured so. The clock slew stage moves a single tree buffer load halfway
       instead of adding a repeater, and clears the signal wires around a trunk piece that strays.
       Release 2.2 reads 372.7 ps. The released layouts' misses are listed in the README's known issues.
     - own ``clock_latency``, ``aged_timing``, ``dropin`` on the five layouts
       (``runs/clock_latency_vias.rst``)

A bit of REVISION is changed on V1 and M2, since M1 carries only the cells' pins
and rails; the plan said so after its review.
