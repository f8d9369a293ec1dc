# songlark-efi: E-field imaging slice

`efi_slice` is one slice of a compact-array station processor. It takes one
sub-band of a 256-element dual-polarization array as 4+4-bit samples, pads the
16 x 16 lattice to a 32 x 32 aperture grid, transforms it in two dimensions for
each polarization, corrects polarization leakage pixel by pixel, and accumulates
the four Stokes parameters over 3 to 65,535 frames into 32 x 32 images. It is
built on ASAP7 at 1.4 GHz (714 ps) with 16 SRAM macros, under a 15-year
long-life grade, and is handed to chip integration as a hardened block.

Release 2.2 is the one to integrate, and the one meant for tape-out, though it
is not yet signed off: it passes the sign-off and every own check on the layout
of commit 7bfd8a3, but in the working tree, not in a clean release run, and its
release bars were not run (below). It is the slice
with two lanes (L = 2), the cell `efi_slice_l2_r2`, which takes a frame every
512 cycles (2.73 M frames a second), the rate that the station plans for, with
the CLIP fix of ECO 1, the drop and power of Release 2.1, and what a late fix in
metal alone needs: 124 clusters of spare cells within 10 um of every cell, a
REVISION register at 0x0028 whose metal byte a metal change sets, and margins
for such a change (ctrl_clk insertion at most 440 ps, setup and aged setup at
least +5 ps at SS). Its register file reads the core state through copies that
change only when ctrl_clk falls, so its RTL, its netlist and its layout answer
alike at every edge, and its constraints bound the reset path to the handshake
outputs. On the wires as the sign-off extracts them, with the kit's via
resistance, its routed tree keeps every pin within the 45 ps clock slew limit
and its clocks within their insertion caps; its hand-off views and clock
latency table are written from those wires. The layouts handed over as
Releases 1.0 to 2.1 miss that limit at a few pins (known issues, below); the
layouts that this commit builds for them take the same clock slew stage and
keep every tree pin within it. It is a drop-in
replacement for Release 2.1 (`efi_slice_l2_r1`) and 2.0 (`efi_slice_l2`): the
same die, pins and macro positions, and a mean clock arrival within 10 ps of
Release 2.0's, both measured on those wires. Releases 1.0 and 1.1 are the slice
with one lane, at half that rate.

<img src="doc/figures/efi_slice_l2_spare_routed.png" width="560" alt="Routed layout of Release 2.2">

The routed layout of Release 2.2, drawn by `scripts/routed_picture.tcl` (the
script of `make l2s-routed-picture`) from its final DEF (`f508a2a8`).

The figures in the table below come from the layout of commit 7bfd8a3, built
with `make l2s-flow` at 7 threads (final DEF `f508a2a8`), with the clock slew
stage that strengthens the routed tree nets whose pins were over the 45 ps
clock slew limit on the sign-off's wires without adding a buffer level
(`runs/clock_slew.rst`, `runs/clock_latency_vias.rst`), and the runs on it in
the working tree, every own check on wires with the kit's via resistance: the
whole sign-off of
`signoff/efi_slice_l2_spare.toml` (`--record`), the own checks (`make
l2s-own-checks`), the equivalence proof, the hand-off with its read-back, the
metal trial, the grade's reports and the bench on the routed netlist with the
layout's delays. Rows marked 1e59037 were not measured again and come from an
earlier layout (final DEF `b0b24040`, `runs/crossing_l2_spare.rst`). Releases
1.0 to 2.1 were not built again for the table; their figures are those of the
release run of Release 2.2 (`runs/release_2_2.rst`), and those of Release 2.1
below those of its own release run, except the clock slew, insertion and aged
timing rows, which the corrected own checks read on their final DEFs
(`runs/clock_slew.rst`, `runs/clock_latency_vias.rst`).

| Target | Limit | Release 2.2 (`efi_slice_l2_r2`) | Release 2.1, released layout | Source |
|---|---|---|---|---|
| Frame period (bench workload) | 512 cycles | 512 cycles | 512 cycles | sign-off `goals`, bench |
| REVISION at 0x0028 | 0x0000_2200, SLVERR on a write | read and write checked in the bench | SLVERR and 0 | sign-off `bench`, `gatesim` |
| Core state read by the registers | the layout's value at every edge | bench run `core_reset,crossing` passes at RTL, four-state and on the routed netlist with SDF at SS and FF; fails on the RTL before the copies | RTL answers OKAY and writes nothing at one edge | sign-off `bench`, `gatesim`, `make l2s-sdf-bench` |
| `rst_n` to handshake outputs | one core cycle, pin to pin | bound met (sign-off `slack`); at most 454.9 ps at SS, 252.6 ps at FF on 1e59037 (the timer with the set arcs enabled, on the layout's own extraction), not measured again | not bounded | sign-off `slack`, `constraints/reset_outputs.sdc` |
| Die, outline | 346.41 x 173.61 um (goals), 60,700 um2 | 346.41 x 173.61 um, 60,140 um2, 63.4% at the start | the same, 62.8% | sign-off `goals`, own `outline` |
| Drop-in: pins, macros, mean core_clk arrival | Release 2.0's; within 10 ps of its 356.1 / 275.5 / 232.9 ps, measured alike (published 346.0 / 265.6 / 222.6 ps with every via a short) | 351 pins in order and 16 macros as 2.0; +0.1 / -0.3 / -0.9 ps at SS / TT / FF (+10.2 / +9.6 / +9.4 ps from the published figures) | -3.1 / -2.0 / -1.4 ps | own `dropin` |
| Spare clusters | every cell within 10 um in each axis | 124 clusters, 1,854 cells, 173 um2; every one of 158,851 design cells within 10 um | none | own `spares` (fails on a cut cluster and a cut tie) |
| Metal change of one revision bit | base layers frozen | 0 cells added, removed, resized or moved; 1 net rerouted (7 of 7 frozen items) | - | sign-off `frozen` (`make l2s-metal-trial`) |
| ctrl_clk insertion | 440 ps (450 before) | 405.3 ps at SS | 456.1 ps (448.2 ps with every via a short): known issue | own `clock_latency` |
| Setup, every mode, SS and FF | +5 ps at SS (goal) | +15.3 ps | +5.2 ps | sign-off `slack`, `goals` |
| Aged setup and hold, unaged hold | +5 ps aged setup at SS, every row clean | +14.9 ps setup, +11.2 ps hold; unaged hold +13.8 ps | -0.8 ps setup (+4.6 with every via a short): known issue; +11.8, +12.6 ps | own `aged_timing`, `unaged_hold` |
| Hold, every mode, SS and FF | 0 | +11.2 ps | +11.6 ps | sign-off `slack` |
| core_clk insertion / skew | 380 ps / 60 ps | 372.7 ps / 33.7 ps at SS | 374.6 ps / 46.2 ps (364.1 / 44.1 ps with every via a short) | own `clock_latency` |
| Clock slew at every tree pin, wires with via resistance | 45 ps, every mode and corner | 44.901642 ps at the clock port (SS); every tree pin at most 42.22 ps at SS, 39.77 ps at FF, 39.58 ps at TT | 50.00 ps at SS (3 pins over), 46.50 ps at FF and 46.38 ps at TT (2 over): known issue | own `clock_slew` (the sign-off's `electrical` leaves this limit out) |
| Trunk on M5 and M6 | every trunk net, clock gates counted as tree loads | 243 of 243 nets | 204 of 204 (buffer and inverter loads only) | own `clock_trunk` |
| Static drop inside the block | 1.4% per rail | 0.87% VDD (6.09 mV), 0.93% VSS (6.53 mV) | 0.94% VDD, 1.02% VSS | sign-off `ir` |
| Power, sign-off window | 182 mW (goal) | 181.5 mW; the steady window was not run on this layout | 180.0 mW | sign-off `power`, `goals` |
| Bench, four-state bench | 12 runs | passed at RTL and gate level; four-state 12 of 12 (`make l2s-four-state`) | the same; four-state 12 of 12 since | sign-off `bench`, `gatesim`, `make l2s-four-state` |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30 / 19 of 20; 98.8% lines, 96.3% branches | 29 of 30 / 19 of 20; 98.8%, 96.2% | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent to the patched RTL (sign-off `equiv` and `rtl`) | equivalent | `make l2s-equiv` in CI, sign-off `equiv` and `rtl` |
| SLVT share | 25% | 1.8% | 0.9% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups; every own check passes | SIGNOFF PASS, 28 groups | `runs/clock_latency_vias.rst` |

The layout and the checks on wires with the via resistance are in
`runs/clock_latency_vias.rst` (sign-off excerpt
`runs/signoff_l2_spare_clock_latency.txt`), the clock slew stage in
`runs/clock_slew.rst`, the earlier layouts and their
causes in `runs/crossing_l2_spare.rst` and `runs/spares_l2.rst`, the margins of Release 2.1 in
`runs/margins_l2_power.rst`, the grade's two reports of Release 2.2 in
`runs/grade_l2_spare_aged_timing.txt` and
`runs/grade_l2_spare_clock_trunk.txt`, and its integration notes in the
section Release 2.2 of `doc/integration.rst`.

### Release 2.1

Release 2.1 was the release to integrate before Release 2.2. It is the slice with two lanes (L = 2),
the cell `efi_slice_l2_r1`, which takes a frame every 512 cycles (2.73 M frames
a second), the rate that the station plans for, with the CLIP fix of ECO 1. It
is a drop-in replacement for Release 2.0 (`efi_slice_l2`): the same die, pins,
macro positions and mean clock arrival, with the block's static drop cut from
1.80% to 1.02% of the supply, which leaves the chip more than the 0.6% of the
2% budget that the limit keeps for it, and its power on the bench workload cut
from 225.8 mW to 180.0 mW, by feeding the row ends beside the macros and by gating each macro's clock
while it is not accessed. Since its release, its twelve-run four-state bench
passed 12 of 12 on its patched source (`make l2p-four-state`), its row-end
feeds are found from the floorplan's rows and macros instead of typed
coordinates, with its final DEF unchanged byte for byte, and its read-back's
explanation counts its 45 clock gates.

Its routed layout is `doc/figures/efi_slice_l2_power_routed.png`, from its
release layout (final DEF `c44ac98e`).

Every figure in the table below comes from the release run of Release 2.1: a
clean clone of commit ba6dd8f built from synthesis to GDS into an empty build
folder, then `make signoff` (the four configurations and the own checks on the
four layouts), the release bars of `signoff/efi_slice_l2_power.toml`, the power
check over the steady window, `make handoff` and `make handoff-check` for
Release 2.1 (`runs/release_2_1.rst`). The figures of Release 2.0 are those of
its own release run.

| Target | Limit | Release 2.1 (`efi_slice_l2_r1`) | Release 2.0 | Source |
|---|---|---|---|---|
| Frame period (bench workload) | 512 cycles | 512 cycles | 512 cycles | sign-off `goals`, bench |
| Die, outline | 346.41 x 173.61 um (goals), 60,700 um2 | 346.41 x 173.61 um, 60,140 um2, 1.995:1, 62.8% at the start | 346.41 x 173.61 um, 63.0% | sign-off `goals`, own `outline` |
| Drop-in: pins, macros, mean core_clk arrival | Release 2.0's; within 10 ps | 351 pins in order and 16 macros as 2.0; -3.0 / -2.0 / -1.3 ps at SS / TT / FF | - | own `dropin` |
| Static drop inside the block (bump-pad feeds) | 1.4% per rail (9.8 mV) | 0.94% VDD (6.6 mV), 1.02% VSS (7.1 mV) | 1.74% VDD, 1.80% VSS | sign-off `ir` |
| Drop left to the chip's grid and bumps | 0.6% (4.2 mV) or more | 1.06% VDD (7.4 mV), 0.98% VSS (6.9 mV) | 0.26% VDD, 0.20% VSS | the two rows above |
| Power, sign-off window | 216 mW | 180.0 mW (45.9 mW saved) | 225.8 mW | sign-off `power`, `goals` |
| Power, steady window | 9.8 mW under Release 2.0 | 183.9 mW (44.3 mW saved) | 228.2 mW | sign-off `power` with `-D window=steady` |
| Placed cells | 266,000 planned | 139,659 after placement; 156,477 instances in sign-off | 138,499 after placement; 158,441 | placement stage, sign-off `placement` |
| Setup, every mode, SS and FF | 0 | +5.2 ps | +9.3 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +11.6 ps | +12.9 ps | sign-off `slack` |
| Aged setup and hold, unaged hold | every row clean | +4.6 ps setup, +12.3 ps hold; unaged hold +13.1 ps, with every via a short; with the kit's via resistance -0.8 ps setup (1 endpoint): known issue | +13.3, +13.5; +13.5 ps; with via resistance +9.3, +12.9; +12.9 ps | own `aged_timing`, `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 364.1 ps / 44.1 ps at SS with every via a short; 374.6 / 46.2 ps with via resistance | 364.2 ps / 34.2 ps; 375.2 / 35.0 ps with via resistance | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 448.2 ps at SS with every via a short; 456.1 ps with via resistance: known issue | 417.5 ps; 424.2 ps with via resistance | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.927963 ps (the clock port, SS) in the release run, with every via a short; with the kit's via resistance, as the sign-off extracts, 50.00 ps at SS (3 pins over) and 46.50 / 46.38 ps at FF / TT (2 over): known issue | 44.953869 ps; with via resistance 47.92 ps at SS, 45.75 ps at FF, 45.68 ps at TT (1 pin over): known issue | own `clock_slew`, `clock_trunk`; `runs/clock_slew.rst` |
| Trunk on M5 and M6 | every trunk net | 204 of 204 nets | 205 of 205 | own `clock_trunk` |
| Bench | 12 runs, BENCH PASS | passed, RTL and gate level | the same | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% / 70%, 90% | 29 of 30 / 19 of 20; 98.8% lines, 96.2% branches | the same | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent to the patched RTL | equivalent | `make l2p-equiv` in CI, sign-off `equiv` and `rtl` |
| SLVT share | 25% | 0.9% | 0.9% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups, nothing pending; release bars 29 groups | SIGNOFF PASS; release bars 29 groups | `runs/release_2_1.rst` |

The causes and fixes are in `runs/recovery_l2.rst`, the grade's two reports of
Release 2.1 in `runs/grade_l2_power_aged_timing.txt` and
`runs/grade_l2_power_clock_trunk.txt`, and its integration notes in the
section Release 2.1 of `doc/integration.rst`.

### Release 2.0

Every figure in the table below comes from the release run of Release 2.0: a
clean clone of commit 93fb9d0 built from synthesis to GDS into an empty build
folder, then `make signoff` (the three configurations and the own checks on the
three layouts), the release bars of `signoff/efi_slice_l2.toml`, `make handoff`
and `make handoff-check` for Release 2.0 and 1.1 (`runs/release_2_0.rst`),
except the four-state bench, which the CI run of the same commit ran. Its
picture is `doc/figures/efi_slice_l2_routed.png`.

| Target | Limit | Release 2.0 (`efi_slice_l2`) | Source |
|---|---|---|---|
| Frame period (bench workload) | 512 cycles | 512 cycles | sign-off `goals`, bench |
| Die area, outline | 60,700 um2, about 2:1 at 63% | 60,140 um2, 346.41 x 173.61 um, 2.00:1, 63.0% | sign-off `goals`, own `outline` |
| Placed cells | 133,000 planned | 138,499 after placement | placement stage |
| Setup at SS after placement | no worse than -36 ps | +14.5 ps | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +9.3 ps (func at SS) | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +12.9 ps (FF) | sign-off `slack` |
| Aged setup and hold, unaged hold | every row clean | +13.3 ps setup, +13.5 ps hold; unaged hold +13.5 ps, with every via a short; +9.3, +12.9; +12.9 ps with the kit's via resistance | own `aged_timing`, `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 364.2 ps / 34.2 ps at SS with every via a short (the handed figures); 375.2 / 35.0 ps with via resistance | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 417.5 ps at SS; 424.2 ps with via resistance | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.953869 ps (the clock port, SS) in the release run, with every via a short; with the kit's via resistance, as the sign-off extracts, 47.92 ps at SS, 45.75 ps at FF, 45.68 ps at TT (1 pin over in every mode and corner): known issue | own `clock_slew`, `clock_trunk`; `runs/clock_slew.rst` |
| Trunk on M5 and M6 | every trunk net | 205 of 205 nets | own `clock_trunk` |
| IR drop (bump-pad feeds) | 2% per rail | 1.74% VDD, 1.80% VSS | sign-off `ir` |
| Power (bench workload) | none | 225.8 mW | sign-off `power` |
| Bench | 12 runs, BENCH PASS | 12 of 12, RTL and gate level | sign-off `bench`, `gatesim` |
| Four-state bench | 12 runs at L = 2 | 12 of 12 (CI of 93fb9d0) | `make eco1-four-state` |
| Mutants, coverage | 85% / 70%, 90% | 29 of 30 / 19 of 20; 98.8% lines, 96.2% branches | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent | `make l2-equiv`, sign-off `equiv` and `rtl` |
| SLVT share | 25% | 0.9% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups, nothing pending; release bars 29 groups | `runs/release_2_0.rst` |

The grade's two reports of Release 2.0 are `runs/grade_l2_aged_timing.txt` and
`runs/grade_l2_clock_trunk.txt`, and its integration notes are the section
Release 2.0 of `doc/integration.rst`.

## Releases

| Release | Commit | Cell | Layout | Signed off |
|---|---|---|---|---|
| 2.2 | 7bfd8a3 | `efi_slice_l2_r2` | 2.1 with spare cells, the metal revision and the register file's copies of the core state, on 2.0's floorplan, with the clock slew stage, in `build/efi_slice_l2_spare` | no: SIGNOFF PASS (28 groups) of `signoff/efi_slice_l2_spare.toml` and every own check passed on the layout of 7bfd8a3 in the working tree, not in a clean release run, and its release bars were not run |
| 2.1 | ba6dd8f | `efi_slice_l2_r1` | L = 2 after drop and power recovery, on 2.0's floorplan, in `build/efi_slice_l2_power` | the released layout: SIGNOFF PASS of `signoff/efi_slice_l2_power.toml` with its release bars, every own check passed then; the own checks corrected since fail it (known issues). The layout built from this commit differs (below) |
| 2.0 | 93fb9d0 | `efi_slice_l2` | L = 2, in `build/efi_slice_l2` | the released layout: SIGNOFF PASS of `signoff/efi_slice_l2.toml` with its release bars, every own check passed then; the own checks corrected since fail it (known issues). The layout built from this commit differs (below) |
| 1.1 | 80e6976 | `efi_slice` | Release 1.0 with ECO 1, in `build/efi_slice_eco1` | the released layout: SIGNOFF PASS of `signoff/efi_slice_eco1.toml`, every own check passed then; the own checks corrected since fail it (known issues). The layout built from this commit differs (below) |
| 1.0 | 84e244f | `efi_slice` | L = 1, in `build/efi_slice` | the released layout: SIGNOFF PASS of `signoff/efi_slice.toml`, every own check passed then; the own checks corrected since fail it (known issues). The layout built from this commit differs (below) |

Release 2.2 is built from the source of Release 2.1 with one more RTL patch,
which holds REVISION and its tie cells and the copies of the core state that the
register file reads (`ctrl_view`; specification, section Core state read by the
registers), and one bench patch (`l2_spare/`, specification, section Spare cells
and metal revision), on the floorplan of Release 2.0, with
its own stage settings in `flow/settings/l2_spare`, read after those of Release
2.1, and the spare clusters placed with the power grid. Every layout takes the
clock slew stage between routing and the routed repair (`flow/clock_slew.tcl`),
which measures the routed tree on the sign-off's extraction and strengthens
every tree net with a pin over 44 ps. The first stage of a metal
change of it is `metal/revision.tcl` (`make l2s-metal-revision`,
`METAL_REVISION=N`). Release 2.0 is built from `rtl/` and `tb/` with the ECO 1 patches and the top's
`LANES` default set to 2 (`l2/l2.mk`, specification, section Full-rate
derivative), on its own floorplan and with its own stage settings in
`flow/settings/l2`. Its runs up to the release are in `runs/derivative_l2.rst`.
Release 2.1 is built from the same source with one more RTL patch, the macro
clock gates, and one bench patch (`l2_power/`, specification, section Drop and
power recovery), on the floorplan of Release 2.0 read from its floorplan stage,
with its own stage settings in `flow/settings/l2_power`, read after those of
Release 2.0.

### Layouts of Releases 1.0 to 2.1 built from this commit

Every layout now takes the clock slew stage between routing and the routed
repair, and the routed repair counts the port budgets from the register at the
mean clock arrival on the routed wires, as sign-off does (Release 2.2 keeps
the budgets of its judged layout). The layouts that this commit builds for
Releases 1.0 to 2.1 therefore differ from the released ones after routing, and
were not handed over: no views were written from them. The release commits
rebuild the released layouts; with the clock slew stage left out
(`CLOCK_SLEW=`), the routed repair of commit 486a29d rebuilt Release 1.0's
released final DEF `fa9d8fb1` byte for byte. The figures come from builds in the working tree at commit 73e8dbf (ECO 1 at
5fd1a5f), at the pinned thread counts (`runs/clock_slew.rst`, sign-off excerpt
`runs/signoff_clock_slew_all.txt`):

| Figure | Limit | Release 1.0 | ECO 1 (Release 1.1) | Release 2.0 | Release 2.1 |
|---|---|---|---|---|---|
| Final DEF | - | `72128033` | `a1deb371` | `aeae3a4b` | `4d8bee3e` |
| Tree nets strengthened by the clock slew stage, by round | - | 1, 1, 1, then none | Release 1.0's tree | 4, then none | 2, 1 (a clock gate one size up), then none |
| Worst tree pin slew at SS / TT / FF, the clock port's net apart | 45 ps | 43.82 / 41.21 / 41.16 ps | 43.82 / 41.21 / 41.16 ps | 43.49 / 41.47 / 42.27 ps | 43.74 / 40.93 / 41.07 ps |
| Clock port slew at SS, with the limits' driver | 45 ps | 44.94 ps | 44.94 ps | 44.95 ps | 44.93 ps |
| core_clk insertion / skew at SS | 380 ps / 60 ps | 379.7 / 45.2 ps | 379.7 / 45.2 ps | 372.8 / 32.5 ps | 374.6 / 46.2 ps |
| ctrl_clk insertion at SS | 450 ps | 431.0 ps | 431.0 ps | 428.0 ps | 456.2 ps, over the cap: open |
| Aged setup at SS, aged hold | every row clean | +6.3 ps, +5.7 ps | +6.3 ps, +5.7 ps | +7.5 ps, +12.9 ps | +8.3 ps, +5.8 ps |
| Trunk nets on M5 and M6 | every trunk net | 140 of 140 | 140 of 140 | 216 of 216 | 224 of 224 |
| Mean core_clk arrival against Release 2.0's, measured alike | within 10 ps | - | - | - | -3.0 / -1.8 / -1.2 ps at SS / TT / FF |
| Own checks | every one passes | PASS | PASS | PASS | all but `clock_latency` |
| Equivalence to the RTL | proof | EQUIVALENT (`make equiv`) | EQUIVALENT (`make eco1-equiv`) | EQUIVALENT (`make l2-equiv`) | EQUIVALENT (`make l2p-equiv`) |
| Whole sign-off, `--record` | SIGNOFF PASS | SIGNOFF PASS, 28 groups; setup +6.3 ps, hold +5.7 ps, 191.9 mW | SIGNOFF PASS, 29 groups (the ECO's frozen targets among them: 2 cells added, 5 nets rerouted); setup +6.3 ps, hold +5.7 ps, 191.9 mW | SIGNOFF PASS, 28 groups; setup +7.5 ps, hold +10.0 ps, 225.9 mW | SIGNOFF PASS, 28 groups; setup +3.7 ps, hold +12.0 ps, 180.0 mW |

### Releases 1.0 and 1.1

Release 1.1 was the release to integrate before Release 2.0. ECO 1 makes the CLIP error bit report a
clip only in a frame that the Stokes unit accumulates into an image, where
Release 1.0 also reported clips in dropped and void frames, and so could be set
by the coefficient macros' power-up contents after reset. It is a functional
ECO on the signed-off layout of Release 1.0: two gates added on the fillers
nearest them, five nets rerouted, and no other cell, net or clock wire changed
(`runs/eco1.rst`, and the picture of the patched region in
`doc/figures/efi_slice_eco1.png`). The RTL in `rtl/` stays that of Release 1.0,
frozen at commit f22e1f6, and the change is the patch in `eco/`.

Every figure below comes from the release run of Release 1.1: a clean clone of
commit 80e6976 built from synthesis to GDS into an empty build folder at 8
threads, then `make signoff` (both configurations and the own checks on both
layouts), `make handoff` and `make handoff-check` (`runs/release_1_1.rst`),
except the four-state bench, which CI ran on clean clones of eb2614e and 1555b61. The
Release 1.0 layout of that run is byte for byte the one of its own release run
(`runs/release_1_0.rst`).

| Target | Limit | Release 1.1, released layout | Release 1.0, released layout | Source |
|---|---|---|---|---|
| Frame period (bench workload) | 1,024 cycles at L = 1 | 1,024 at L = 1 (512 at L = 2) | the same | sign-off `goals`, bench |
| Die area, outline | 53,000 um2, about 2:1 at 63% | 52,549 um2, 1.996:1, 63.0% | the same | sign-off `goals`, own `outline` |
| Placed cells | about 85,000 | 89,657 at L = 1 after placement, and the 2 gates of ECO 1 | 89,657 | placement stage, sign-off `frozen` |
| Setup at SS after placement | no worse than -36 ps | +16.3 ps | the same | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +14.0 ps | +14.0 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +8.9 ps | +8.9 ps | sign-off `slack` |
| Aged setup and hold, unaged hold | every row clean | +12.5 ps setup, +9.4 ps hold; unaged hold +10.4 ps, with every via a short; +9.2, +8.9; +10.5 ps with the kit's via resistance | the same | own `aged_timing`, `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 373.1 ps / 47.7 ps at SS with every via a short (the handed figures); 384.4 / 49.9 ps with via resistance: known issue | the same | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 424.3 ps at SS; 431.0 ps with via resistance | the same | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.9 ps (the clock port) in the release run, with every via a short; with the kit's via resistance, as the sign-off extracts, 49.43 ps at SS (4 pins over in every mode): known issue | the same | own `clock_slew`; `runs/clock_slew.rst` |
| Trunk on M5 and M6 | every trunk net | 124 of 124 nets | the same | own `clock_trunk` |
| IR drop (bump-pad feeds) | 2% per rail | 1.76% VDD, 1.68% VSS | the same | sign-off `ir` |
| Power (bench workload) | none | 191.8 mW | 191.8 mW | sign-off `power` |
| Bench | 12 runs, BENCH PASS | 12 of 12, RTL and gate level, patched bench | 12 of 12 | sign-off `bench`, `gatesim` |
| Four-state bench | 12 runs at L = 1 and 2 | 12 of 12 at each size (CI of eb2614e) | 2 of 12 at each size | `make eco1-four-state`, `make bench-four-state` |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30 / 18 of 20; 99.0% lines, 96.7% branches | 28 of 30 / 18 of 20; 99.0%, 96.6% | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent to the patched RTL | equivalent | `make eco1-equiv`, `make equiv`, sign-off `equiv` and `rtl` |
| ECO: cells added, removed, resized, moved; nets rerouted | 2, 0, 0, 0; 5 | 2, 0, 0, 0; 5 | - | sign-off `frozen`, `goals` |
| SLVT share | 25% | 0% | 0% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups, nothing pending | SIGNOFF PASS, 28 groups | `runs/release_1_1.rst` |

The grade's two reports are in `runs/grade_aged_timing.txt` and
`runs/grade_clock_trunk.txt`, written from the Release 1.1 layout, and the
causes and fixes that closed the layout in `runs/signoff_closure.rst`.

## What is closed and what is open

The layouts that this commit builds for Releases 1.0 to 2.1 take the clock
slew stage, and the own check `clock_slew` passes on all four: every tree pin
is within the constraints' 45 ps clock slew limit in every mode and at every
corner on the sign-off's wires, a limit that the sign-off's `electrical` check
does not judge. The whole sign-off of each of their configurations gave SIGNOFF PASS
(28 groups, and 29 for ECO 1 with its frozen targets), and every own check passes on them but one: Release 2.1's
`clock_latency` (open, below). Release 2.2 gave SIGNOFF PASS (28 groups) and
passes every own check on the layout of commit 7bfd8a3 (final DEF
`f508a2a8`), which this commit rebuilds byte for byte; it is not signed off,
because that sign-off ran in the working tree, not in a clean release run, and
its release bars were not run. Releases 1.0 to 2.1 were signed off as
released; their handed layouts keep the misses under known issues.

Closed: the specification, interface, integration notes and review table; the
bit-exact model and its vectors; the full-size RTL at L = 1 and 2; the
self-checking bench with mutants and coverage; constraints for the `func`,
`shift` and `capture` modes with the grade script; the flow from synthesis to
GDS with scan, clock tree, trunk routing, routing, routed repair and the
hand-off views; ECO 1 with its patches, layout stages, sign-off configuration
and frozen targets; the derivative at L = 2 (Release 2.0); its drop and power
recovery (Release 2.1); Release 2.2 with REVISION, the spare clusters and
their own check, the margins for a metal change (ctrl_clk insertion 405.3 ps,
aged setup +14.9 ps at SS), the drop-in arrival of Release 2.0 measured alike,
core_clk insertion within 380 ps on the sign-off's wires, the core state
read through copies that change only when ctrl_clk falls (checked by the bench
at RTL, in the four-state simulator and on the routed netlist with the
layout's delays), the bound on `rst_n` to the handshake outputs, the metal
trial and its hand-off views with the spare list, and every trunk net on M5
and M6; the clock slew at every tree pin on the sign-off's wires, on the
layouts of every configuration that this commit builds; the equivalence
proofs of the final netlists (Releases 1.0, 1.1 and 2.2 in CI, 2.0 and 2.1 in
`make signoff`); the read-back of every hand-off GDS.

Open:

- Release 2.2's layout of 7bfd8a3 was built and judged in the working tree,
  not in a clean release run of `make signoff`, and its release bars
  (`--release`) were not run.
- On the layout that this commit builds for Release 2.1, own `clock_latency`
  fails: ctrl_clk insertion 456.2 ps at SS, over the 450 ps cap, at
  `u_axil_regs.g_mask[6].word[1]$_SDFF_PP0_/CLK`, as on the released layout
  (456.1 ps). The clock slew stage strengthens only nets over the slew target,
  and no ctrl_clk net was. `make signoff` ends with that check failing; the
  miss stands in `signoff/pending` under `clock_latency`.
- The known issues below.

Known issues: the layouts of Releases 1.0 to 2.1 as handed over. The
constraints set 45 ps on clock paths (`set_max_transition -clock_path 45`) in
every mode and at every corner, and on the sign-off's wires, with the kit's via
resistance, the released layouts and their hand-off views miss it at these
pins (own check `clock_slew` on the released final DEFs, `runs/clock_slew.rst`):
Releases 1.0 and 1.1, 4 pins at SS, worst
`u_stokes_u_ram_s0_p1_u_macro_clock_buffer/A` at 49.43 ps; Release 2.0, 1 pin
at every corner, `clkbuf_3_0__f__021317_/A` at 47.92 ps at SS; Release 2.1, 3
pins at SS, worst `clkbuf_leaf_1__021362_/A` at 50.00 ps, and 2 at TT and FF,
up to 46.50 ps. The same wires give the released layouts these insertion,
aged setup and latency figures (`runs/clock_latency_vias.rst`):

- Releases 1.0 and 1.1: core_clk insertion 384.4 ps at SS, over the 380 ps
  cap, at the clock pin of `u_stokes.u_ram_s0_p1.u_macro` (skew 49.9 ps);
  handed over as 373.1 ps. ctrl_clk reads 431.0 ps (handed 424.3 ps), aged
  setup +9.2 ps (+12.5 ps in the release run).
- Release 2.1: ctrl_clk insertion 456.1 ps at SS, over the 450 ps cap, at
  `u_axil_regs.g_mask[6].word[1]$_SDFF_PP0_/CLK` (handed over as 448.2 ps);
  aged setup -0.8 ps in func at SS at `u_image_out.fill[1]$_SDFF_PP0_`, one
  endpoint (+4.6 ps in the release run). core_clk reads 374.6 ps (handed
  364.1 ps).
- Release 2.0 stays within every cap (core_clk 375.2 ps, skew 35.0 ps, ctrl_clk
  424.2 ps, aged setup +9.3 ps), but its handed latency differs as below.
- The handed clock latency tables of Releases 1.0/1.1, 2.0 and 2.1 are 9 to
  10 ps early at every corner. Mean core_clk arrival, handed and measured with
  the via resistance, at SS / TT / FF: Release 1.x 339.6 / 249.8 / 199.3 ps
  against 348.5 / 258.5 / 208.1 ps; Release 2.0 346.0 / 265.6 / 222.6 ps
  against 356.1 / 275.5 / 232.9 ps; Release 2.1 343.0 / 263.6 / 221.3 ps
  against 353.0 / 273.5 / 231.5 ps. Their hand-off SPEF and timing views were
  written from the same optimistic wires.

Known weaknesses, not sign-off items:

- In Releases 1.0 to 2.1 the register file reads the core's registers
  directly, so a zero-delay simulation of their RTL or netlist lets a ctrl edge
  take a core register's value from after the same core edge, where their
  layouts take the value from before it. A COEF write at the ctrl edge at which
  CORE_RESET_BUSY falls is then answered OKAY and not written in simulation,
  while the chip answers SLVERR, and a STATUS read there can differ between
  simulators. Release 2.2 reads copies that change only when ctrl_clk falls
  (specification, section Core state read by the registers), and its bench run
  `crossing` checks every core cycle around the end of a core reset.
- Releases 1.0 to 2.1 have no bound on the path from `rst_n` through the reset
  synchronizers' set arcs to the handshake outputs, and their timing sessions
  leave those arcs untimed, so no check sees how late a handshake output falls
  after `rst_n`. Release 2.2 bounds it to one core cycle, pin to pin
  (`constraints/reset_outputs.sdc`, integration notes, section Reset).
- The trunk figures of Releases 2.0 and 2.1 (205 of 205 and 204 of 204) were
  taken when the own check counted only nets that drive buffers and inverters;
  a net that also drives a clock gate was left out. They were not measured
  again under the check's present rule.
- Release 2.1's ctrl_clk insertion read 448.2 ps at SS against its 450 ps
  limit with every via a short (`runs/margins_l2_power.rst`), and reads
  456.1 ps with the via resistance (known issues); Release 2.2 reads 405.3 ps.
- Release 2.2's tree depends on its leaf limit: with the register file's
  copies the tree builder drove up to 40 sinks a leaf and read 380.1 ps of
  core_clk insertion against 380; leaves of at most 16 read 368.5 ps, and 20
  put the mean arrival 13.1 ps early (`runs/crossing_l2_spare.rst`); those
  figures were taken with every via a short. On the sign-off's wires it reads
  372.7 ps, 7.3 ps under the cap, after the clock slew stage moved two single
  tree buffer loads halfway along their 77.6 and 88.0 um wires
  (`runs/clock_latency_vias.rst`).
- Release 2.2 meets its +5 ps setup goal at SS by an ECO step that takes the
  logic of the paths under 22 ps of the flow's slack to SLVT cells; the flow
  read +18.0 ps on the layout of 7bfd8a3 where sign-off reads +15.3 ps.
- Release 2.2's routed repair counts the port budgets from the register that
  the constraints pick before any wire is loaded, so it repairs the port paths
  against a reference that can lie 10 to 30 ps from the routed mean, where
  sign-off takes one at the mean. Its judged layout passed the sign-off's slack
  check (+15.3 ps); every other layout's routed repair reads the budgets again
  on the routed wires (`flow/port_budgets.tcl`).
- The flow's routed repair times the layout on the layout tool's own
  extraction, with every via a short, as it did for the released layouts; it
  aims at 8 ps of setup margin, and the sign-off's `slack` judges the result.
  Every own check, the hand-off views and the SDF extract with the kit's via
  resistance.
- The sign-off command's `electrical` check judges the constraints' 75 ps data
  slew limit but not their 45 ps limit on clock paths, in this version (1.6d);
  the own check `clock_slew`, on the same extraction and timer, stands in for
  it. Its `clocks` check judges clock-pin slew at typical and the port
  registers' arrival against their mean, not the 380 ps and 450 ps insertion
  caps; the own check `clock_latency`, on the same extraction, stands in for
  them.
- One mutant of Release 2.2 survives in `ctrl_view` (bit 22 of the DROP_COUNT
  copy stuck at 0): the bench would need over four million dropped frames to
  set that bit, so no bench run can tell it apart. Another survives in
  `stokes`, as before.
- Synthesis still warns that the divider clocks a block that reads registers
  changing at the same edge (`tools/README.rst`), because it
  cannot see that the copies load only when ctrl_clk falls. The bench on the
  routed netlist with the layout's delays answers as the RTL does.
- The bench on the routed netlist with the layout's delays uses the macros'
  typical views at both corners (on the layout of 7bfd8a3 it applied every
  wire delay, the 190 into output ports included); it reports timing-check
  violations but does not make registers unknown on them, and leaves those
  within 2,856 ps after `rst_n` falls unjudged, since the asynchronous reset
  then holds the register (one on that layout at FF: setup of
  `u_image_out.image_sent$_SDFF_PP0_`, 4 ps short).
- Release 2.2's spare flops and gates are in the scan chains and on the tree,
  but no bench drives a fix through them. A spare flop (`SDFHx1`) has only an
  inverted output and no reset.
- Release 2.2 has 124 clusters where the plan counted 106: 18 more in the macro
  channels, which hold gates alone, and ctrl_clk spare flops only in the 12
  clusters near the register file, not in all 27 of the register column
  (specification, section Spare cells and metal revision).
- Release 2.1's clock port reads 44.927963 ps at SS in the own check with
  the limits' driver, and 45.06 ps on the hand-off SPEF (0.098 fF of port
  wire), 0.06 ps over, as for Release 2.0 below; the same `BUFx3_ASAP7_75t_R`
  driver requirement holds (32.21 ps). Release 2.2's port reads 44.901642 ps
  on the sign-off's wires and 45.08 ps on its hand-off SPEF (0.100 fF of port
  wire); the same requirement holds (32.23 ps).
- The benches of Releases 2.1 and 2.2 hold the design's assertions off until
  the first reset is released (`l2_power/tb.patch`), because from a random
  start state an assertion of `col_fft` fired on the first edge, before the
  synchronous `core_rst` had taken its reset. The benches of Releases 1.x and
  2.0 keep the weakness; their seeds did not hit it.
- The drop estimate at placement cannot see a clock tree buffer, which is where
  the sign-off found Release 2.0's worst drop; on Release 2.0 it read 2.6 and
  2.7 mV there against 12.2 and 12.6 mV. Solved on the clock tree stage
  (`make l2-cts-ir`) it names the same buffer as the worst node of both rails,
  at 10.3 and 10.2 mV.
- The steady power window ends at a fixed 18,576 ns, taken from the bench's
  workload of 28 frames; a change of the workload needs a new end.
- Release 2.1's aged setup slack was +4.6 ps at SS in func with every via a
  short, against +13.3 ps for Release 2.0, and is -0.8 ps with the via
  resistance (known issues); Release 2.2 keeps +14.9 ps.
- The layout tool's own extraction reads routed clock nets up to 3% above or
  10% under the sign-off's (50.9 against 49.4 ps on one pin of Release 1.0,
  40.9 against 45.8 ps on one of Release 2.2), so the flow's own clock reports
  neither list every pin over 45 ps nor only those; the clock slew stage and
  the own checks measure on the sign-off's extraction.
- The clock port of Release 2.0 stands at its 45 ps slew limit at SS with the
  driver and load that the limits assume (`BUFx2_ASAP7_75t_R`, 5 fF). The own
  check reads 44.953869 ps, 0.046 ps under the limit, and the sign-off's
  extraction gives the same port wire (0.083 fF); but the hand-off SPEF gives
  it 0.095 fF, and with it the timer reads 45.04 ps, 0.04 ps over
  (`make handoff-port-slew`). The integration notes ask for a
  `BUFx3_ASAP7_75t_R` or stronger driver, which gives 32.2 ps. The block side
  adds 0.39 fF (port wire and the kit's lightest buffer). Release 1.x reads
  44.937992 ps with the same driver.
- The hand-off SPEF, written by the layout tool, and the sign-off's extraction
  give the same wire different capacitance (0.095 against 0.083 fF on the clock
  port's 0.66 um), so a figure near a limit can read on either side of it.
  Release 2.2's hand-off SPEF and timing views carry the kit's via resistance,
  but through the layout tool's own extractor, which read one routed clock net
  10% under the sign-off's (`tools/README.rst`); its clock latency table comes
  from the own checks' extraction, as the sign-off extracts. The hand-off views
  of Releases 1.0 to 2.1 take every via as a short.
- The sign-off command's own comparison of a netlist with the RTL leaves some
  compare points to random simulation, and their number changes from run to
  run: 2,663 of the derivative's 60,370 in its release run, and some hundreds to
  1,334 of the 45,958 of Release 1.x. The equivalence proofs in CI cover the
  whole netlists.
- The macros have one timing view, used at every corner, so their timing at SS
  and FF is an estimate, in every release.
- The sign-off DRC reads a sample of windows on each layout: 126 of the
  derivative's 630 in its release run, and 113 of the 561 of Release 1.x, and
  it does not judge the markers in 15 rules that stock blocks break too. The
  macros are black boxes taken as their LEF pins, and the abstract has no
  antenna values.
- The drop run at placement, scaled by Release 1.0's ratio of placement to
  sign-off figures, foretold about 2.2% for the derivative, where sign-off read
  1.74% and 1.80%. It leaves out the clock tree's power and routed wires, so it
  can only flag a grid to check, not size one.
- Release 2.0 leaves 0.20% of the 2% drop budget on VSS to the chip's grid and
  bumps, against 0.32% for Release 1.1 (integration notes, section Release 2.0).
- The GDS read-back checks the top cell, die, masters, their counts and the
  layers. The macros are empty cells in every GDS, because the kit has no
  layout for them, and the read-back does not compare shapes or nets.
- The floorplan check holds an outline with several logic columns to its fixed
  columns and the free width, but not each logic column's width to its units'
  area, which it does not measure.
- The four surviving mutants of Release 1.x cannot change the slice's
  behaviour (reasons in `runs/signoff_final.rst`); at L = 2 one of 30 and one
  of 20 survive (`runs/release_2_0.rst`).
- A frame of an integration that is discarded later (by a realigning sync or
  by clearing ENABLE) has already been accumulated when the discard is decided,
  so a clip in it still sets CLIP. Only the frames taken after the discard are
  dropped and report nothing.
- If the slice is enabled with a coefficient set that was never loaded, the
  accumulated frames can set CLIP from the macros' power-up contents (this is
  stated in the specification). In the four-state bench the `reset` run reads
  CLIP as unknown in two spells for this reason, and passes because a block
  reset clears ERROR before the bench reads it.
- Release 1.0 still reports clips from dropped frames: clear ERROR after its
  first swap. Its four-state bench fails 10 of 12 runs on CLIP
  (`make bench-four-state`, `runs/four_state_bench.rst`), so that target stays
  out of CI. The ID register reads version 1 in every release; software tells
  Release 2.0 by the lane field, which reads 2.
- The equivalence script compares a layout's netlist with its synthesized
  netlist, register by register, before the proof against the RTL, and every
  wrong netlist tried ended NOT-EQUIVALENT in 4 to 8 s with the gate named
  (`make equiv-bad-inputs`, `tools/README.rst`). That pass judges a netlist
  against its synthesis, not against the RTL: a fault that it cannot pair, such
  as a missing register, is still left to the proof, which can end undecided
  after its 25-minute budget.
- The resolved SDCs of a hand-off can differ from run to run in the order of
  the macro derate lines, which the timer writes in no fixed order. Their
  content is the same.

## Building each release

`make signoff` builds the five layouts from the committed files, two at a time
at their pinned thread counts (Release 1.0 and ECO 1 at 8 threads beside
Releases 2.0, 2.1 and 2.2 at 7), then runs each configuration's sign-off beside
the own checks of its layout, one configuration after another, and the
equivalence proofs of Releases 2.0 and 2.1 (`make l2-equiv`, `make
l2p-equiv`). `make l2s-flow` alone builds Release 2.2 in
`build/efi_slice_l2_spare` (`make l2p-flow` Release 2.1, `make l2-flow` Release
2.0, `make eco1` ECO 1). `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for
all five configurations. `signoff run signoff/efi_slice_l2_spare.toml --only
power -D window=steady --out DIR` judges the power over the steady window. `make
l2s-metal-trial` sets revision bit 0 on Release 2.2's final database by metal
alone and runs the sign-off's `frozen` check on it
(`signoff/efi_slice_l2_spare_metal.toml`). `make l2s-spares-bad-inputs` runs the
spare check on the final layout and on copies without one cluster and without
one revision tie cell, and `make l2s-four-state` the twelve-run four-state
bench.

`make handoff` and `make handoff-check` write and read back the views of a
release, chosen by `HANDOFF_RELEASE`: `2.2` (the views of `efi_slice_l2_r2` in
`build/efi_slice_l2_spare/handoff`, with the spare list), `2.1` (the views of `efi_slice_l2_r1` in
`build/efi_slice_l2_power/handoff`), `2.0` (`efi_slice_l2` in
`build/efi_slice_l2/handoff`), `1.1` (the default, as before) or `1.0`. Every
file name carries the cell name. `make handoff-port-slew HANDOFF_RELEASE=2.1`
tabulates the clock port's slew against the driver outside. `make
l2p-grade-reports` and `make l2p-grade-excerpts` write the grade's two reports
of Release 2.1 and copy them into `runs/` (`l2-` for Release 2.0). `make
l2p-place-ir` and `make l2p-cts-ir` estimate the drop at placement and after
the clock tree.

## Running it

Every check runs from a clean checkout with the installed tools:

    make ci

runs the model checks, the unit tests (the GDS read-back and the hand-off
judge among them, each with bad inputs), the sign-off command's lock, design,
bench, mutant and coverage checks twice, on `signoff/efi_slice.toml` (Release
1.0, `make function`) and on `signoff/efi_slice_l2_spare.toml` (Release 2.2,
`make l2s-function`), the bench at the other size, the layout flow
through detailed routing with its router and slack checks, the equivalence
proof of the final netlist and the sign-off command's early check on the placed
layout, and then ECO 1 on the layout that it has just built: the ECO stages
with their router and slack checks, the proof of the patched netlist against
the patched RTL, and the patched bench at both sizes in the two-state and the
four-state simulator. The four-state bench at L = 2 is the one of Release 2.0,
whose RTL is the patched RTL at two lanes. The layout of Release 2.2, the
release to integrate, is built through detailed routing, its clock slew stage
and the routed repair beside the layout of Release 1.0, at 7 threads against 8, after the synthesis and floorplan of
Release 2.0 that it takes its floorplan from, with its floorplan, router and
slack checks, the sign-off command's early check on its placed layout, the
equivalence proof of its final netlist against its patched RTL. The layouts and proofs of
Releases 2.0 and 2.1 are left to `make signoff`. `.ci/run` installs what these
need and calls `make ci`. A clean clone of commit 4603c43 passed `.ci/run` with
an empty home folder (the machine's other variables kept) in 80.2 minutes
(4,811 s) on an otherwise idle but slower machine, with the same final DEFs
as below; the commits after it change run records and the README. A clean
clone of commit 523d9c6 passed `.ci/run` with
an empty home folder (the machine's other variables kept) in 55.7 minutes
(3,342 s) on an otherwise idle machine, with final DEFs byte for byte
`72128033` (Release 1.0), `a1deb371` (ECO 1) and `f508a2a8` (Release 2.2);
the commits after it change the README and run records. A clean clone of
commit 73e8dbf passed `.ci/run` with
an empty home folder (the machine's other variables kept) in 75.1 minutes
(4,504 s), beside the sign-off runs of ECO 1 and Release 2.1, with final DEFs
byte for byte `72128033` (Release 1.0), `81363e8a` (ECO 1) and `f508a2a8`
(Release 2.2); the commit after it, 5fd1a5f, changes ECO 1's routing stage, whose
flow check, proof and benches passed in the working tree (`make eco1-ci`,
final DEF `a1deb371`), and the ones after that documents and run records. A
clean clone of commit 7bfd8a3 passed `.ci/run` with
an empty home folder (the machine's other variables kept) in 47.0 minutes
(2,817 s), its first ten minutes beside the timed bench at FF, with final DEFs
byte for byte `fa9d8fb1` (Release 1.0), `40b219b6` (ECO 1) and `f508a2a8`
(Release 2.2, the layout judged above); the commits after it change the tool
notes, documents and run records. A clean clone of commit a04cf98 passed in
41.0 minutes (2,461 s) on an otherwise idle machine, with Release 2.2's final
DEF then `48d9f448`. Before the clock slew stage, a clean clone of
commit 1e6b037 passed in 38.5 minutes (2,308 s) on an otherwise idle machine,
with Release 2.2's final DEF then `b0b24040`, and a clean clone of commit
1e59037 passed in 36.1 minutes (2,164 s) beside the own checks, hand-off, metal
trial and timed bench of that layout. A clean clone of commit 039a878 passed in
23.4 minutes (1,405 s) on an otherwise idle machine. A clean clone of commit 606c31b passed `.ci/run` with
an empty home folder in 45.1 minutes (2,708 s) beside the release run of
Release 2.2 and two layout runs in the working tree, with final DEFs of
Releases 1.0, 1.1 and 2.2 byte for byte those of the release run; the commits
after it change the finishing stage (0d486f7, which leaves the layouts without
placement blockages as they were) and documents. A clean clone of b9a5de6, which
built Release 2.1 in its place, passed in 21.7 minutes on an otherwise idle
machine.

Required tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
  Its configurations are `signoff/efi_slice.toml`,
  `signoff/efi_slice_eco1.toml`, `signoff/efi_slice_l2.toml`,
  `signoff/efi_slice_l2_power.toml` and `signoff/efi_slice_l2_spare.toml`,
  which include the locked limits of the same names (the last three also a
  power window from `signoff/windows`), with the metal trial's
  `signoff/efi_slice_l2_spare_metal.toml`, and open items stand in
  `signoff/pending`, a row each with its figure (one row now: own
  `clock_latency` on Release 2.1, under Open above). Its `electrical` check
  (version 1.6d) judges the constraints' 75 ps data slew limit but not their
  45 ps clock-path limit;
  the own check `clock_slew`, on the sign-off's extraction, stands in for that
  limit, and `clock_latency` for the insertion caps, which its `clocks` check
  does not judge.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also holds everything that is
  specific to them.
- Verilator, OpenROAD, OpenSTA, KLayout and Python 3 with pytest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, and in `doc/handoff` copies of hand-off tables from the release runs |
| `rtl/` | SystemVerilog, one module per file (Release 1.0) |
| `tb/` | the top-level bench and the macro models |
| `eco/` | ECO 1: RTL and bench patches, design description, layout stages, make include |
| `l2/` | Release 2.0, the derivative at L = 2: make include and design description |
| `l2_power/` | Release 2.1: the macro clock gate and bench patches, make include and design description |
| `l2_spare/` | Release 2.2: the RTL patch (REVISION, its tie cells, and `ctrl_view`, the core state's copies that the register file reads) and the bench patch, make include and design description |
| `metal/` | the metal change of Release 2.2: its first stage, which sets the revision bits, and make include |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`), unit tests, bench runners |
| `constraints/` | SDC by mode, clock and interface, and the grade script |
| `flow/` | layout scripts and their settings by stage (`flow/settings/l2`, `l2_power` and `l2_spare` for the derivative's releases) |
| `scripts/` | the project's own checks and picture scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts, make include and notes |
