run,id,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
synthesis,synth-l2-trial,synthesis,-0.091,-39.9,0.008,,,35412,93464,LANES=2; OpenSTA on the netlist with ideal clocks and no wires; area includes 22015 um2 of macros
synthesis,synth-l1-trial,synthesis,-0.092,-25.4,0.008,,,31334,63338,LANES=1; OpenSTA on the netlist with ideal clocks and no wires; area includes 22015 um2 of macros
layout,place-trial-blocked,placement,-1.389,-1286.4,,,,40881,134828,LANES=2 trial netlist; 55% partial blockages in the macro channels; ideal clocks at the slow corner with the grade derates
layout,place-trial,placement,-0.189,-181.3,,,,40763,132719,LANES=2 trial netlist; macro channels open; ideal clocks at the slow corner with the grade derates; area is cells taps and macros
layout,place-trial-l1,placement,-0.164,-128.7,,,,,90407,LANES=1 trial netlist; open channels; ideal clocks at the slow corner with the grade derates
layout,cts-first,clock tree,-0.263,-138.5,-0.166,,,,,LANES=1 netlist before the path fixes; macros on BUFx4 buffers and the divider on its leaf; slow corner on placement parasitics; 15673 hold buffers
layout,route-off-track,global route,-0.261,-136.9,0.002,0,,,,LANES=1 netlist before the path fixes; detailed routing stopped with DRT-0073 because every macro pin lies between the M4 tracks
layout,route-l1,detailed route,-0.082,-92.3,0.017,0,2,35976,102378,LANES=1 with the bounded reset paths; macros moved onto the M4 tracks; extracted at the slow corner; both router markers are on the clock pin shape
layout,eco-l1,final,-0.078,-85.2,0.021,0,2,35852,102437,LANES=1 with the bounded reset paths; GDS streamed; area is cells taps and macros without fill; sign-off figures in the routing record
layout,final-l1-ed5fa6e,final,0.0007,0,0.0077,0,2,36668,108160,LANES=1 on ed5fa6e with the committed flow; the flow's own extracted timing in func only; ctrl_clk 477.9 ps and port slew 47.1 ps at SS
layout,final-l1-round2,final,-0.000127,-0.000127,0.011303,0,0,36683,107340,LANES=1 on ed5fa6e; sign-off slack in func shift and capture; clock entry fenced at the pin; scan_en tree kept; see the second routed layout record
signoff,signoff-first,sign-off,-0.064,-57.8,-0.0125,0,0,52073,,whole run at e02aef1: 23 passed; structure crossings slack electrical goals record failed
layout,ci-clean-191da02,final,-0.008,-0.056,0.0118,0,0,,90839,clean clone of 191da02 through .ci/run with an empty HOME: placement +12.2 ps and 67.6% utilization; flow's own timing after the routed repair -8.0 ps (pending); check_flow and check_floorplan pass with their pending rows; about 16 minutes in all
layout,final-f22e1f6,final,0.0022,0,0.0105,0,0,13925,106985,RTL of f22e1f6 and flow of 712fd8c; the flow's own timing on extracted wires; placement -79.7 ps with ideal clocks and 88682 cells; see the final sign-off record
signoff,signoff-final-1,sign-off,0.00648,0,0.010522,0,0,52541,106985,whole run on the final layout: 26 passed; ir failed on stale pad positions; goals open
signoff,signoff-final-2,sign-off,0.00648,0,0.010522,0,0,52541,106985,whole run after the pad positions were written again: SIGNOFF OPEN with 27 passed and goals open; IR 1.44%; recorded in runs/signoff.csv
layout,ci-clean-00157c7,final,0.0022,0,0.0105,0,0,,88682,clean clone of 00157c7 through .ci/run with an empty HOME: every step passed in 15.6 minutes; equivalence proved
layout,ci-clean-9aeb2b5,final,0.0022,0,0.0105,0,0,,88682,clean clone of 9aeb2b5 through .ci/run with an empty HOME: every step passed in 10.8 minutes; bench with negative saturation of U; equivalence proved
layout,trial-pin-margin,final,0.0074,0,0.0121,0,0,,,trial on 81a8c38 RTL: one-row south margin and 0.42 um clock pin; port slew 44.8 ps in the own check (45.1 before); kept
layout,trial-trunk-rule,detailed route,0.0063,0,0.0120,0,0,,,trial: trunk rule at default width and double spacing; core_clk 362.9 ps ctrl_clk 429.9 ps; the same trunk nets left M5/M6; kept for legal widths
layout,trial-macros-nearest,final,0.0012,0,0.0099,0,0,,,trial: macro buffers on the nearest branch (four on one); flow slew 50.3 ps and own check 47.4 ps at a macro buffer; not kept
layout,trial-macros-two,final,-0.0263,-0.673,0.0109,0,0,,,trial: at most two macro buffers a branch; macros moved to leaves 20 um away; setup -26.3 ps in the flow; not kept
layout,trial-macros-three,final,0.0022,0,0.0105,0,0,,,trial: at most three macro buffers a branch; own slew 44.8 ps and latency passed; kept (the final layout)
layout,trial-branch-upsize,final,-0.0060,-0.0131,0.0121,0,0,,,trial: nearest branch with its driver resized to BUFx24 when it takes three or more macro buffers; setup -6.0 ps; not kept
layout,trial-m7-spacing,final,0.0003,0,0.0107,0,0,,,trial: trunk rule with 20x M7 spacing; M7 trunk wire 340 to 183 um but still 16 nets off M5/M6; setup +0.3 ps; not kept
layout,trial-outline-current,global route,-0.0005,-0.0005,0.0105,48,,52541,88682,current 1.79:1 bands on the branch netlist at THREADS=4 for the outline trials; placement -79.7 ps; global routes before repair -45.5 ps and 66 tracks over; loop adder leg +10.1 ps; macro bus wire 8909 (corner turn) 15552 (coefficients) 82195 (planes) um; area is the die
layout,trial-outline-a,global route,0.0014,0,0.0130,48,,52549,89998,trial a: 2:1 core 321.68 x 160.92 with corner-turn rows of their own and the 84 um macros staggered as pinwheels; placement -35.9 ps; global routes before repair -14.0 ps and 51 tracks over; loop adder leg +24.0 ps; macro bus wire 8304 / 18573 / 101957 um; area is the die; kept
layout,trial-outline-b,global route,-0.0873,-70.644,0.0046,390,,52549,91480,trial b: 2:1 with four corner-turn macros opposite the coefficient macros; placement -214.4 ps at the ingest bank words; global routes before repair -102.0 ps and 447 tracks over; loop adder leg -30.6 ps; macro bus wire 7381 / 15907 / 104614 um; area is the die; not kept
bench,bench-negative-saturation,bench,,,,,,,,saturation run drives Q (set f: 1033 frames) and V (set g: 517 frames) to -2^31 as well as U; clipped images and SATURATION checked against the model; 12 of 12 at L=1 and L=2; saturation run 10.1 s at L=1 (4.1 s before) and 6.4 s at L=2; sign-off bench 15 of 15 items with 13.2 s of simulation
layout,trunk-first-m2,route,-0.0050,-0.0171,0.0105,0,0,,,trial from the clock tree database of f285f62: trunk routed alone on M2 to M6 then held while the signals route; M7 trunk wire 340 to 0 um but 15 nets keep M4 wires of up to 5.6 um between neighbouring leaf buffers; not kept
layout,trunk-first-m5,route,-0.0072,-0.0283,0.0104,0,0,,,trial from the same database: trunk alone between M5 and M6 and nets with a wire beyond the 1 um stack reach routed again with M2 to M4 blocked around it; trunk report passes (148 nets; 49.7 um on M4 in via stacks); kept
layout,place-second-repair,place,-0.0258,-0.0263,,,,,88684,trial on the bands from the scan database of f285f62: repair again after legalization; placed setup -79.7 to -25.8 ps (a full adder had been legalized 17 um off a plane macro); kept
layout,bands-trunk-first,final,-0.0434,-1.2560,0.0114,,0,,,bands with the second placement repair and the trunk routing (flow of 26db940): the tree came out a level deeper and core_clk insertion 425.0 ps at SS; s_axis_tvalid port paths -43.4 ps; not kept
layout,floorplan-a-first,final,0.0005,0,0.0117,,0,52549,89657,flow of 800ddff on floorplan a: own aged setup -1.3 ps at SS (u_ingest.port_pos[4]); clock slew 46.0 ps at a plane macro buffer on clknet_6_31__f_core_clk; insertion 375.3 ps skew 48.6 ps at SS; not kept
layout,floorplan-a-closure,final,0.0107,0,0.0099,,0,52549,89657,flow of 125ee95: branches with macro buffers driven by BUFx24 and routed repair below an 8 ps margin; own aged setup +12.5 ps; clock slew within 45 ps; core_clk insertion 373.1 ps skew 47.7 ps at SS; placed setup +16.3 ps; kept
signoff,release-candidate-125ee95,signoff,0.0140,0,0.0089,,0,52549,108709,clean clone of 125ee95 into an empty build at 8 threads: SIGNOFF FAIL on gatesim alone (12 of 24: the bench counted a random start state's image beat before the first reset as an abort); own checks PASS; final DEF identical to the working tree's
signoff,release-1.0,signoff,0.0140,0,0.0089,,0,52549,108709,Release 1.0: clean clone of 84e244f into an empty build at 8 threads: SIGNOFF PASS (28 groups); own checks PASS; IR 1.76% VDD 1.68% VSS; power 191.8 mW; make signoff 2923 s; cells are placed instances with fill and taps
ci,ci-clean-75a042a,ci,,,,,,,,clean clone of 75a042a: .ci/run with an empty HOME passed in 1331 s beside the release run's own checks and hand-off
signoff,release-1.0-bars,signoff,0.0140,0,0.0089,,0,52549,108709,signoff --release on the Release 1.0 build with the record of 8556bb5: SIGNOFF PASS (29 groups, record included); an earlier --release run against the older record failed only the record check (wire length)
ci,ci-clean-92f9686,ci,,,,,,,,clean clone of 92f9686: .ci/run with an empty HOME passed in 1207 s
eco1,eco1-and3-register,eco,-0.0197,-0.0197,0.0099,,0,,108710,ECO 1 first version: one AND3 in front of the clip register on the released final database; flow setup at SS fell from +31.1 to -19.7 ps on the clip path and repair changed nothing but took the wires off 400 nets
eco1,eco1-and3-oa21,signoff,0.0140,0,0.0089,,0,52549,108710,ECO 1 second version: one AND3 on the B pin of the OA21 that forms the clip register's input; whole sign-off failed electrical (229 ps slew at SS on the gate's input; the tag nets ran 118 um from an inverter and a flop) and frozen (no exceptions yet)
eco1,eco1-two-gates,eco,0.0107,0,0.0099,,0,,108711,ECO 1 as released: AND2x4 by the tag flops and AND2x2 at the head of the valid chain; flow timing unchanged from Release 1.0; touched nets at most 48.3 ps of slew; 0 router violations; no repair
ci,ci-clean-f1e1538,ci,,,,,,,,clean clone of f1e1538: .ci/run with an empty HOME passed in 1657 s (ECO 1 included) beside a hand-off run and two equivalence runs
signoff,release-1.1,signoff,0.0140,0,0.0089,,0,52549,108711,clean clone of 80e6976: make signoff SIGNOFF_FLAGS=--record gave SIGNOFF PASS for efi_slice (28 groups) and efi_slice_eco1 (29) with own checks PASS on both layouts in 81.7 min; the handoff of Release 1.1 took 8.9 min
signoff,release-1.1-bars,signoff,0.0140,0,0.0089,,0,52549,108711,signoff --release of efi_slice_eco1 on the Release 1.1 build with the record of that run: SIGNOFF PASS (30 groups, record included) in 17.8 min
ci,ci-clean-eb2614e,ci,,,,,,,,clean clone of eb2614e: .ci/run with an empty HOME passed in 1366 s; ECO 1 layout and proof, patched bench at both sizes, four-state bench 12 of 12 at L = 1 and 2
synthesis,synth-l2,synthesis,-0.152,-279.2,,,,35558,94622,derivative at L = 2 with the ECO 1 patches; the synthesis script's own estimate with ideal clocks and wire loads by fan-out; area includes 22408 um2 of macros
layout,l2-trial-pinwheels,global route,0.0019,0,0.0213,90,,,132878,derivative trial of floorplan a scaled with the LVT tree of Release 1.x; setup after repair on the global routes; overflow edges after repair (95 before); coefficient bus 50549 um and plane bus 128927 um
layout,l2-trial-stacks,global route,-0.0312,-0.2387,0.0337,30,,,133329,derivative trial of two-high macro columns with the LVT tree; 5 failing paths in one correction lane from 70 ps of skew; overflow edges after repair (62 before); coefficient bus 22916 um and plane bus 94305 um; chosen
layout,l2-tree-slvt,clock tree,0.0012,0,0.0308,,,,138499,stacks with SLVT tree buffers; core_clk 356.7 ps and ctrl_clk 409.8 ps at SS against 393.5 and 449.5 with LVT
layout,l2-first-pass,final,0.0063,0,0.0294,,0,,138499,first full pass of commit 6eb72ef to GDS; 0 router violations; five tree pins at 46 to 53 ps of slew at SS after routing
layout,l2-tree-aim30,final,0.0058,0,0.0321,,0,,,tree slew aim 30 ps; one ctrl_clk pin at 49.6 ps of slew
layout,l2-tree-distance45,clock tree,,,,,,,,tree slew aim 30 ps with 45 um between tree cells; core_clk 398.3 ps and ctrl_clk 462.3 ps at the tree stage; stopped before routing
layout,l2-tree-branch50,final,0.0058,0,0.0321,,0,,138499,commit 1555b61: aim 30 ps and BUFx24 on 15 branches over 50 um; every clock pin within 45 ps; core_clk 364.2 ps skew 34.2 ps and ctrl_clk 417.5 ps at SS
signoff,l2-first-whole,signoff,0.0124,0,0.0100,,0,60140,,whole signoff run of the first-pass layout (6eb72ef): 28 passed and record failed for want of a recorded row; 2183 s; 31.1 GB machine peak at default parallelism; IR 1.59/1.64%; 224.1 mW
ci,ci-clean-1555b61,ci,,,,,,,,clean clone of 1555b61: .ci/run with an empty HOME passed in 1658 s; the Release 1.0 layout (8 threads) and the derivative (7 threads) ran side by side and ended 13 s apart
signoff,make-signoff-aa0769d,signoff,0.0093,0,0.0129,,0,60140,158441,clean clone of aa0769d: make signoff SIGNOFF_FLAGS=--record gave SIGNOFF PASS for efi_slice (28 groups) efi_slice_eco1 (29) and efi_slice_l2 (28) with own checks PASS on all three layouts in 138.5 min; 26.4 GB machine peak; figures are the derivative's; final DEFs byte for byte those of Release 1.1 and of 1555b61
ci,ci-clean-93fb9d0,ci,,,,,,,,clean clone of 93fb9d0: .ci/run with an empty HOME passed in 1821 s beside the release run's layout builds; three final DEFs byte for byte those of the release run; layouts ended 55 s apart; four-state bench 12 of 12 at L = 1 and 2
signoff,release-2-0,signoff,0.0093,0,0.0129,,0,60140,158441,release run of Release 2.0 on a clean clone of 93fb9d0: make signoff SIGNOFF_FLAGS=--record 8014 s with SIGNOFF PASS for all three and own checks PASS; release bars of efi_slice_l2 29 passed in 1698 s; make handoff and handoff-check for 1.1 and 2.0 passed; 32.9 GB machine peak with CI beside it; figures are Release 2.0's
ci,ci-clean-ba300a4,ci,,,,,,,,clean clone of ba300a4: .ci/run with an empty HOME passed in 1688 s on an idle machine; three final DEFs byte for byte those of the release run of 2.0; layouts ended 11 s apart; four-state bench 12 of 12 at L = 1 and 2
trial,drop-feeds-on-2-0,ir,,,,,,60140,,Release 2.0's routed layout with the grid of Release 2.1 (row-end M5 feeds): sign-off ir only: worst 7.75 mV VDD and 9.745 mV VSS against 12.21 and 12.60; runs/recovery_l2.rst
layout,l2p-layout-1,signoff,0.0068,0,0.0125,,0,60140,,first layout of Release 2.1 (ICGx2 macro gates): sign-off 27 passed; failed coverage (bench assertion before reset) and record; 180.06 mW; drop 7.12 mV; own scan_shift failed (no model of ICGx2)
layout,l2p-layout-3,signoff,0.0082,0,0.0109,,0,60140,156115,ICGx1 gates and a repeater on one 74 um ctrl_clk branch: sign-off 26 passed; failed coverage and electrical (5 scan enable pins up to 80.5 ps); 179.88 mW; drop 7.14 mV; own checks PASS with ctrl_clk insertion 448.3 ps
layout,l2p-layout-4,signoff,0.0088,0,0.0118,,0,60140,,route-stage scan_en margin 25%: sign-off electrical failed (10 pins up to 94.3 ps); own clock_latency failed (ctrl_clk 452.8 ps at SS)
layout,l2p-layout-6,signoff,0.0052,0,0.0116,,0,60140,,layout 3 with the scan_en tree repaired again on the routed wires: sign-off electrical slack and clocks passed; own checks PASS (ctrl_clk 448.2 ps); the release layout (final DEF c44ac98e)
ci,ci-clean-afad7d9,ci,,,,,,,,clean clone of afad7d9: .ci/run with an empty HOME passed in 2043 s beside the release run of Release 2.1; builds Release 1.0 and 2.1; final DEFs byte for byte those of the release run
signoff,release-2-1,signoff,0.0052,0,0.0116,,0,60140,156477,release run of Release 2.1 on a clean clone of ba6dd8f: make signoff SIGNOFF_FLAGS=--record 9650 s with SIGNOFF PASS for all four and own checks PASS; release bars of efi_slice_l2_power 29 passed in 1430 s; make handoff and handoff-check for 2.1 passed; 180.0 mW (183.9 steady); drop 6.6/7.1 mV; 31.4 GB machine peak with CI beside it; figures are Release 2.1's
layout,l2p-layout-2,own-checks,,,,,,60140,,ICGx1 macro gates: own clock_slew failed (60.04 ps at SS on clkbuf_leaf_0__021317_/A at the end of a 74 um single-load ctrl_clk branch); led to the repeater of layout 3; runs/recovery_l2.rst
layout,l2p-layout-5,flow,,,,,,60140,,repeater and its branch driver at thirds of the 155 um ctrl_clk run: the flow's routed report read three gated-tree leaves at 80 ps; dropped for the halfway repeater; runs/recovery_l2.rst
ci,ci-clean-b9a5de6,ci,,,,,,,,clean clone of b9a5de6: .ci/run with an empty HOME passed in 1304 s on an idle machine; final DEFs of Release 1.0 ECO 1 and 2.1 byte for byte those of the release run of Release 2.1
layout,l2p-feeds-query,flow,,,,,,60140,,Release 2.1 rebuilt from its power stage with the row-end feeds found from the floorplan's rows and macros: final DEF c44ac98e byte for byte unchanged
bench,l2p-four-state,four-state,,,,,,,,twelve-run four-state bench on Release 2.1's patched source: 12 passed 0 failed
layout,l2s-run-1,cts,,,,,,60140,,Release 2.2 first tree: spares as planned and the ctrl_clk source among its registers: core_clk 410.7 ps and ctrl_clk 514.7 ps at the tree stage; runs/spares_l2.rst
layout,l2s-run-6,cts,,,,,,60140,,source at the pin and its four cells SLVT: core_clk 354.8 and ctrl_clk 400.8 ps at the tree stage; kept; runs/spares_l2.rst
layout,l2s-run-7,flow,,,,,,60140,,builder slew aim 24 ps: routed core_clk insertion 385.3 ps over 380; dropped
layout,l2s-run-8,flow,,,,,,60140,,routed tree nets over 42 ps split with copies at the far loads: 117.6 ps at a copy fed by a clock gate; dropped
layout,l2s-run-9,own-checks,,,,,,60140,,delay buffer in front of the core_clk root: mean arrival +0.8/-0.9/-2.0 ps; 7 clock pins over 45 ps up to 51.8
layout,l2s-run-12,signoff,0.0206,0,0.0117,,0,60140,,scratch sign-off of a copy: 28 groups passed and only record failed (scratch name); 180.06 mW; metal trial frozen 7 of 7 with 0 cells changed and 1 net rerouted
layout,l2s-run-14,own-checks,,,,,,60140,,layout of the release commit: clock slew 44.94 ps; ctrl_clk 405.2 ps; aged setup +21.4 ps; 184 of 188 trunk nets on M5/M6 (open)
layout,l2s-run-15-17,flow,,,,,,60140,,three attempts to keep the shared tree nets on M5/M6: trunk-only routing left 16176 violations; far copies read 83.5 ps; M5/M6 reroute took core_clk to 384.5 ps; dropped; runs/spares_l2.rst
ci,ci-clean-606c31b,ci,,,,,,,,clean clone of 606c31b: .ci/run with an empty HOME passed in 2708 s beside the release run of Release 2.2; builds Release 1.0 and 2.2; final DEFs byte for byte those of the release run
signoff,release-2-2,signoff,0.0115,0,0.0115,,0,60140,157872,release run of Release 2.2 on a clean clone of 7c39057: layouts two at a time in 19 min; 1.0 1.1 2.0 2.1 SIGNOFF PASS with own checks PASS and DEFs byte for byte; 2.2 hand-off read-back failed on blockage layer 31/0 and its sign-off stopped on a full disk after 126 min; finished in the working tree at 0d486f7: efi_slice_l2_spare SIGNOFF PASS 28 groups 180.28 mW (184.17 steady) drop 6.49/6.32 mV; own checks pass but clock_trunk (184 of 188); l2-equiv and l2p-equiv EQUIVALENT; hand-off and read-back PASS
ci,ci-clean-039a878,ci,,,,,,,,clean clone of 039a878: .ci/run with an empty HOME passed in 1405 s on an idle machine
signoff,release-2-2-crossing,signoff,0.0159,0,0.0124,,0,60140,160461,"Release 2.2 with the register file's core state copies, the reset bound, taps above macro gates ruled as trunk, leaves of 16, bare inputs buffered and SLVT logic on paths under 22 ps after routing; layout of 1e59037 in the working tree (DEF b0b24040): efi_slice_l2_spare SIGNOFF PASS 28 groups 181.25 mW drop 6.09/6.53 mV; own checks pass but clock_trunk (235 of 238); hand-off and read-back PASS; four-state 12 of 12; timed bench crossing and registers pass at SS"
ci,ci-clean-1e59037,ci,,,,,,,,"clean clone of 1e59037: .ci/run with an empty HOME passed in 2164 s beside the own checks, hand-off, metal trial and timed bench of Release 2.2; builds Release 1.0 and 2.2; l2s-function 4 groups passed; Release 2.2 final DEF b0b24040 byte for byte"
layout,l2s-copies-fanout40,final,,,,,0,60140,,"Release 2.2 with the register file copies, reset bound and taps ruled as trunk (working tree before 7fd91d2): tree of 761 buffers with leaves up to 40 sinks; own checks: core_clk insertion 380.1 ps over 380, skew 47.1 ps, one trunk pin 51.6 ps; trunk 210 of 210; rejected"
cts,l2s-copies-no-reset-bound,cts,,,,,,,,"the same placement without the reset bound, tree stage only: 791 buffers, leaves up to 40; the netlist, not the constraints, changed the tree"
cts,l2s-copies-fanout14,cts,,,,,,,,"leaves of at most 14, tree stage only: 1929 buffers, core_clk 361.0 ps / skew 18.8 ps at the tree stage"
layout,l2s-copies-fanout20,final,,,,,0,60140,,"leaves of at most 20, no root delay buffer: core_clk 356.2 / 42.1 ps, slew 44.81 ps, mean arrival -13.1 ps at SS against Release 2.0; dropin FAIL; rejected"
layout,l2s-copies-fanout16,final,0.0019,0,0.0124,,0,60140,,"leaves of at most 16, no root delay buffer (DEF 92a1de36): core_clk 368.5 / 39.5 ps, dropin +1.1/-0.3/-1.4 ps; sign-off FAIL: setup +1.9 ps (goal 5, m_axis_tready into image_out) and m_axis_tready without port buffer; timed bench at SS passed"
layout,l2s-eco-margin24,final,-0.0091,,,,0,60140,,"routed repair to 24 ps and a port buffer on bare inputs: flow +6.4 ps, sign-off slack only -9.1 ps; rejected"
layout,l2s-slvt-views-all-stages,final,,,,,0,60140,,"SLVT simple and OA views read in every stage: flow changed from the floorplan on, core_clk insertion 389.5 ps; rejected"
ci,ci-clean-1e6b037,ci,,,,,,,,"clean clone of 1e6b037: .ci/run with an empty HOME (the machine's other variables kept) passed in 2308 s on an otherwise idle machine; builds Release 1.0 and 2.2; Release 2.2 final DEF b0b24040 byte for byte; a first try with only the system paths stopped in pip (fixed in 1e6b037), a second with no kit variables could not find the kit"
own-checks,clock-slew-via-rc-released,own-checks,,,,,,,,"own clock_slew with the kit's via resistance on the five released final DEFs (commit 6fbc1ef): 1.0 and 1.1 4 pins over at SS up to 49.43 ps; 2.0 1 pin over at SS/TT/FF (47.92/45.68/45.75 ps); 2.1 3 pins at SS up to 50.00 ps, 2 at TT and FF; 2.2 (b0b24040) 7 pins at SS up to 47.38 ps; the same figures as the sign-off's SS.spef; runs/clock_slew.rst"
layout,clock-slew-trial-copies-free,flow,,,,,,52549,,"Release 1.0 in the working tree, clock slew edits in the routed repair judged on the layout tool's extraction, copies legalised with every cell free: four rounds cascaded up the tree, hold at FF -13.8 ps in the flow; dropped"
layout,clock-slew-trial-wide-rule,flow,,,,,,52549,,"Release 1.0, trunk nets over the target at five times the M5/M6 width: trunk pass on two nets ended with markers after 3 min and the stage stopped; dropped"
layout,clock-slew-trial-copies-at-loads,flow,,,,,,52549,,"Release 1.0, copies placed at the middle of their far loads: parents rose to 62.9 ps; dropped for copies beside the driver"
layout,l2s-clock-slew-flow-extraction,flow,,,,,,60140,,"Release 2.2 with the stage judged on the layout tool's extraction (DEF f2565fe6): 7 nets in 2 rounds, but clkbuf_leaf_1_core_clk/A stayed at 45.79 ps in the own check (the tool read it 10% low); dropped for the measurement on the sign-off's extraction"
signoff,l2s-clock-slew,signoff,0.0073,0,0.0101,,0,60140,161041,"Release 2.2 with the clock slew stage measured on the sign-off's extraction, commit 552ca1c in the working tree (DEF 48d9f448): 8 + 1 nets strengthened in 2 rounds; SIGNOFF PASS 28 groups --record, 181.5 mW, drop 6.09/6.54 mV; every own check PASS (clock slew 44.90 ps at the port, tree pins under 44 ps; trunk 243 of 243; core_clk 377.8/48.6 ps; ctrl_clk 395.5 ps; aged setup +19.6 ps); l2s-equiv EQUIVALENT"
layout,released-defs-after-eco-source,flow,,,,,,,,"Releases 1.0 1.1 2.0 2.1 rebuilt with the routed repair's choice of source stage, in the working tree before 552ca1c and again at a04cf98 (1.0 and 1.1 in the clean-clone CI run, 2.0 and 2.1 in the working tree): final DEFs fa9d8fb1 40b219b6 d289aed9 c44ac98e byte for byte"
ci,ci-clean-a04cf98,ci,,,,,,,,"clean clone of a04cf98: .ci/run with an empty HOME (the machine's other variables kept) passed in 2461 s; builds Release 1.0, ECO 1 and 2.2 (with the clock slew stage); final DEFs fa9d8fb1, 40b219b6 and 48d9f448 byte for byte"
handoff,l2s-clock-slew-handoff,handoff,,,,,,60140,,"Release 2.2 layout of 552ca1c (DEF 48d9f448, rebuilt byte for byte by the hand-off's make): make handoff and handoff-check HANDOFF_RELEASE=2.2 PASS; port 44.90 ps on the sign-off's SS.spef and 45.08 ps on the hand-off SPEF with BUFx2_ASAP7_75t_R; metal trial frozen 7 of 7 with 0 changes; timed bench core_reset,crossing and registers passed at SS and FF; runs/clock_slew.rst"
own-checks,clock-latency-vias-bad-input,own-checks,,,,,,,,"own clock_latency with the kit's via resistance (commit 76e321b) on Release 2.2's layout of 552ca1c (DEF 48d9f448): FAIL, core_clk 391.1 ps at SS over 380 ps at u_correction.mem_wdata[60]$_DFFE_PP_/CLK, skew 52.1 ps (377.8 ps with every via a short); the check's bad input; runs/clock_latency_vias.rst"
own-checks,clock-latency-vias-released,own-checks,,,,,,,,"own clock_latency, aged_timing and unaged_hold with via resistance on the released DEFs: 1.0/1.1 core_clk 384.4 ps at SS (FAIL, handed 373.1), aged setup +9.2 ps; 2.0 core_clk 375.2 ps, ctrl_clk 424.2, aged +9.3 (PASS); 2.1 ctrl_clk 456.1 ps (FAIL, handed 448.2), aged setup -0.8 ps (FAIL); handed mean arrivals 9 to 10 ps early; runs/clock_latency_vias.rst"
layout,l2s-vias-a,flow,,,,,,60140,,"Release 2.2, clock slew stage moving a single tree buffer load halfway instead of a repeater, commit 6a3d3f5 (DEF 382dc0a4): 8/2/1/0 nets over 44 ps in 4 rounds; core_clk 372.0/33.0 ps at SS; own clock_trunk FAIL (clknet_4_2_0_core_clk 1.92 um on M4 after 3 passes); SIGNOFF PASS 28 groups, setup +12.4 ps, hold +11.1 ps, 181.5 mW"
signoff,l2s-vias,signoff,0.0153,0,0.0112,,0,60140,,"Release 2.2 of 7bfd8a3 (DEF f508a2a8), stage also clearing 529 signal nets around the straying trunk piece: SIGNOFF PASS 28 groups --record, 181.5 mW, drop 6.09/6.53 mV; every own check PASS with via resistance: core_clk 372.7/33.7 ps, ctrl_clk 405.3 ps, clock slew 44.90 ps at the port and at most 42.22 ps on tree pins, trunk 243 of 243, aged setup +14.9 ps, hold +11.2, unaged +13.8, drop-in +0.1/-0.3/-0.9 ps against 2.0 measured alike; l2s-equiv EQUIVALENT; metal trial frozen 7 of 7, 1 net rerouted"
handoff,l2s-vias-handoff,handoff,,,,,,60140,,"Release 2.2 layout of 7bfd8a3 (DEF f508a2a8): make handoff and handoff-check HANDOFF_RELEASE=2.2 PASS with the SPEF and timing views extracted with the kit's via resistance; latency table core_clk 356.2/372.7/33.7 ps at SS; port 44.90 ps on the sign-off's SS.spef and 45.08 ps on the hand-off SPEF with BUFx2_ASAP7_75t_R; timed bench core_reset,crossing and registers passed at SS and FF (every wire delay applied; at FF one setup violation of 4 ps 1250 ps after rst_n fell, not judged); runs/clock_latency_vias.rst"
ci,ci-clean-7bfd8a3,ci,,,,,,,,"clean clone of 7bfd8a3: .ci/run with an empty HOME (the machine's other variables kept) passed in 2817 s, its first ten minutes beside the timed bench at FF; builds Release 1.0, ECO 1 and 2.2; final DEFs fa9d8fb1, 40b219b6 and f508a2a8 byte for byte"
own-checks,l2-dropin-reference,own-checks,,,,,,,,"make l2-dropin-reference at 76e321b on Release 2.0's release layout (DEF d289aed9), wires with the kit's via resistance: mean core_clk 356.1/275.5/232.9 ps at SS/TT/FF (published 346.0/265.6/222.6 with every via a short); doc/dropin/efi_slice_l2_clock_latency.txt, the drop-in check's reference since 461a4a3; runs/clock_latency_vias.rst"
signoff,l1-slew-a,signoff,-0.0074,,0.00569,,0,52549,,"Release 1.0 with the clock slew stage at 486a29d (3 rounds: a copy of clkbuf_6_31__f_core_clk, clkbuf_5_5_0_core_clk to BUFx24, a copy of it), routed repair with the port budgets picked before extraction (1012 hold buffers): flow setup -3.7 ps; signoff --only slack,electrical FAIL setup -7.4 ps at s_axis_tdata[1] to u_ingest.head_data[1], 11 input endpoints; electrical PASS; runs/clock_slew.rst"
signoff,l1-slew,signoff,0.006348,0,0.0057,,0,52549,,"Release 1.0 at 73e8dbf (DEF 72128033), clock slew stage and port budgets read again after extraction (687 hold buffers): SIGNOFF PASS 28 groups --record, 191.9 mW; own checks PASS: worst tree pin 43.82 ps at SS, core_clk 379.7/45.2 ps, ctrl_clk 431.0 ps, aged setup +6.3 ps, trunk 140 of 140; make equiv EQUIVALENT"
signoff,eco1-slew-a,signoff,0.005111,0,0.0057,,0,52549,,"ECO 1 on Release 1.0's layout of 73e8dbf (DEF 81363e8a): ECO routing repaired again below its 8 ps margin; whole sign-off FAIL goals nets_rerouted 43 (at most 5), the other 28 groups PASS"
signoff,l2-slew,signoff,0.00748,0,0.009956,,0,60140,,"Release 2.0 at 73e8dbf (DEF aeae3a4b), clock slew stage (4 nets, then none) and port budgets after extraction: SIGNOFF PASS 28 groups --record, 225.9 mW; own checks PASS: worst tree pin 43.49 ps at SS, core_clk 372.8/32.5 ps, ctrl_clk 428.0 ps, aged setup +7.5 ps, trunk 216 of 216; make l2-equiv EQUIVALENT"
signoff,l2p-slew,signoff,0.003736,0,0.012006,,0,60140,,"Release 2.1 at 73e8dbf (DEF 4d8bee3e), clock slew stage (2 nets, then the clock gate u_ingest.u_mask_gate.u_icg ICGx1 to ICGx2, then none): SIGNOFF PASS 28 groups --record, 180.0 mW; own checks all PASS but clock_latency (ctrl_clk 456.2 ps at SS over 450); worst tree pin 43.74 ps at SS, aged setup +8.3 ps, trunk 224 of 224, drop-in -3.0/-1.8/-1.2 ps; make l2p-equiv EQUIVALENT"
ci,ci-clean-73e8dbf,ci,,,,,,,,"clean clone of 73e8dbf: .ci/run with an empty HOME (the machine's other variables kept) passed in 4504 s beside the sign-off runs of ECO 1 and Release 2.1; final DEFs 72128033 (1.0), 81363e8a (ECO 1) and f508a2a8 (2.2) byte for byte those of the working tree"
signoff,eco1-slew,signoff,0.006344,0,0.0057,,0,52549,,"ECO 1 at 5fd1a5f on Release 1.0's layout of 73e8dbf (DEF a1deb371): ECO routing repairs only below the routed repair's own slack and holds the 10531 nets near the touched pins; SIGNOFF PASS 29 groups --record (goals: 2 cells added, 5 nets rerouted), 191.9 mW; own checks PASS, aged setup +6.3 ps; make eco1-ci passed (flow check, proof, benches at both sizes, four-state)"
ci,ci-clean-523d9c6,ci,,,,,,,,"clean clone of 523d9c6: .ci/run with an empty HOME (the machine's other variables kept) passed in 3342 s on an otherwise idle machine; final DEFs 72128033 (1.0), a1deb371 (ECO 1) and f508a2a8 (2.2) byte for byte those of the working tree"
ci,ci-clean-4603c43,ci,,,,,,,,"clean clone of 4603c43 (specification figures on the sign-off's wires, clock_latency row on the pending list): .ci/run with an empty HOME (the machine's other variables kept) passed in 4811 s on an otherwise idle machine (a new machine, slower than the one of 523d9c6); final DEFs 72128033 (1.0), a1deb371 (ECO 1) and f508a2a8 (2.2) byte for byte; check_flow read 0 pending rows for efi_slice"
