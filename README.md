# songlark-efi: E-field imaging slice

`efi_slice` is one slice of a compact-array station processor. It takes one
sub-band of a 256-element dual-polarization array as 4+4-bit samples, pads the
16 x 16 lattice to a 32 x 32 aperture grid, transforms it in two dimensions for
each polarization, corrects polarization leakage pixel by pixel, and accumulates
the four Stokes parameters over 3 to 65,535 frames into 32 x 32 images. It is
built on ASAP7 at 1.4 GHz (714 ps) with 16 SRAM macros, under a 15-year
long-life grade, and is handed to chip integration as a hardened block.

![Routed layout](doc/figures/efi_slice_routed.png)

## Releases

| Release | Commit | Layout | Signed off |
|---|---|---|---|
| 1.1 | 80e6976 | Release 1.0 with ECO 1, in `build/efi_slice_eco1` | yes: SIGNOFF PASS of `signoff/efi_slice_eco1.toml`, every own check passed |
| 1.0 | 84e244f | in `build/efi_slice` | yes: SIGNOFF PASS of `signoff/efi_slice.toml`, every own check passed |
| 2.0 (derivative at L = 2) | open work | in `build/efi_slice_l2` | not released: SIGNOFF PASS of `signoff/efi_slice_l2.toml`, whose limits do not hold the outline yet; no grade reports or hand-off views |

Release 1.1 is the one to integrate. ECO 1 makes the CLIP error bit report a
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

| Target | Limit | Release 1.1 | Release 1.0 | Source |
|---|---|---|---|---|
| Frame period (bench workload) | 1,024 cycles at L = 1 | 1,024 at L = 1 (512 at L = 2) | the same | sign-off `goals`, bench |
| Die area, outline | 53,000 um2, about 2:1 at 63% | 52,549 um2, 1.996:1, 63.0% | the same | sign-off `goals`, own `outline` |
| Placed cells | about 85,000 | 89,657 at L = 1 after placement, and the 2 gates of ECO 1 | 89,657 | placement stage, sign-off `frozen` |
| Setup at SS after placement | no worse than -36 ps | +16.3 ps | the same | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +14.0 ps | +14.0 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +8.9 ps | +8.9 ps | sign-off `slack` |
| Aged setup and hold, unaged hold | every row clean | +12.5 ps setup, +9.4 ps hold; unaged hold +10.4 ps | the same | own `aged_timing`, `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 373.1 ps / 47.7 ps at SS | the same | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 424.3 ps at SS | the same | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.9 ps (the clock port) | the same | own `clock_slew` |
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

Both releases are signed off. In the release run both configurations gave
SIGNOFF PASS, every own check passed on both layouts (scan shift, reset
unknowns, clock latency, clock slew, clock trunk, unaged hold, aged timing,
SLVT share, outline and bump sources), and `signoff/pending` is empty. The
release bars (`signoff run --release`) passed on the Release 1.1 layout of the
same build as well, with 30 groups.

Closed: the specification, interface, integration notes and review table; the
bit-exact model and its vectors; the full-size RTL at L = 1 and 2; the
self-checking bench with mutants and coverage; constraints for the `func`,
`shift` and `capture` modes with the grade script; the flow from synthesis to
GDS with scan, clock tree, trunk routing, routing, routed repair and the
hand-off views; ECO 1 with its patches, layout stages, sign-off configuration
and frozen targets; the equivalence proofs of both final netlists in CI; the
four-state bench of Release 1.1 (12 of 12 runs at L = 1 and 2, in CI).

Open: the full-rate derivative at L = 2 (section below) has had its first full
pass, from the patched source through synthesis, two floorplan trials, the
clock tree, routing, fill and GDS, whole sign-off runs and the own checks. Its
outline is not in its locked limits yet, and the grade's two reports, the
hand-off views and Release 2.0 are still to come.

Known weaknesses, none of them in `signoff/pending`:

- The four surviving mutants cannot change the slice's behaviour (reasons in
  `runs/signoff_final.rst`). The patched RTL keeps 28 of 30 and 18 of 20.
- The sign-off command's own comparison of a netlist with the RTL leaves some of
  its 45,958 compare points to random simulation, and their number changes from
  run to run (1,334 for Release 1.0 and 401 for Release 1.1 in the release run,
  387 in the Release 1.0 run); the equivalence proofs in CI cover the whole
  netlists.
- A frame of an integration that is discarded later (by a realigning sync or
  by clearing ENABLE) has already been accumulated when the discard is decided,
  so a clip in it still sets CLIP. Only the frames taken after the discard are
  dropped and report nothing. Reporting the earlier ones too would move CLIP
  from its frame to the end of the integration.
- If the slice is enabled with a coefficient set that was never loaded, the
  accumulated frames can set CLIP from the macros' power-up contents (this is
  stated in the specification). In the four-state bench the `reset` run reads
  CLIP as unknown in two spells for this reason, and passes because a block
  reset clears ERROR before the bench reads it.
- Release 1.0 still reports clips from dropped frames: clear ERROR after its
  first swap. Its four-state bench fails 10 of 12 runs on CLIP
  (`make bench-four-state`, `runs/four_state_bench.rst`), so that target stays
  out of CI. The ID register reads version 1 in both releases.
- The equivalence script now compares a layout's netlist with its synthesized
  netlist, register by register, before the proof against the RTL, and every
  wrong netlist tried (Release 1.0 against the patched RTL, and a gate swapped in
  the ECO 1 and the L = 2 netlists) ended NOT-EQUIVALENT in 4 to 8 s with the
  gate named (`make equiv-bad-inputs`, `tools/README.rst`). That pass judges a
  netlist against its synthesis, not against the RTL: a fault that it cannot
  pair, such as a missing register, is still left to the proof, which can end
  undecided after its 25-minute budget.
- The macros have one timing view, used at every corner, so their timing at SS
  and FF is an estimate.
- On the derivative the clock port reads 45.0 ps of slew at SS, at its limit
  (44.9 ps on Release 1.x), set by the port's driver and load and the lightest
  pin buffer of the kit. Its tree reaches 364.2 ps against the 380 ps cap.
- The drop run at placement, scaled by Release 1.0's ratio of placement to
  sign-off figures, foretold about 2.2% for the derivative, where sign-off read
  1.59% and 1.64%. It leaves out the clock tree's power and routed wires, so it
  can only flag a grid to check, not size one.
- The floorplan check holds an outline with several logic columns to its fixed
  columns and the free width, but not each logic column's width to its units'
  area, which it does not measure.
- The sign-off DRC reads 113 of the die's 561 windows, the hand-off GDS was not
  read back beyond the stream's own check, and the abstract has no antenna
  values.

## Full-rate derivative (open work)

The derivative `efi_slice_l2` is the slice at L = 2, one frame every 512
cycles (2.73 M frames a second), with the CLIP fix of ECO 1 and its own outline
(specification, section Full-rate derivative). Its source is `rtl/` and `tb/`
with the ECO 1 patches and the top's `LANES` default set to 2, built in
`build/efi_slice_l2` by the `l2-*` targets of `l2/l2.mk`, with the stage
settings of `flow/settings/l2`. It is not released. Its first full pass gave
SIGNOFF PASS against its present limits, which do not hold its outline yet; the
outline joins them next, and the grade's two reports, the hand-off views and
Release 2.0 follow.

The figures below come from the `make signoff SIGNOFF_FLAGS=--record` run on a
clean clone of commit aa0769d, whose derivative layout is byte for byte that of
commit 1555b61 (`runs/derivative_l2.rst`, section make signoff). The first
whole sign-off run of the first-pass layout is in the same record.

| Target | Limit | Derivative | Source |
|---|---|---|---|
| Frame period (bench workload) | 512 cycles | 512 cycles | sign-off `goals`, bench |
| Synthesized cells | 110,000 for one sign-off level | 94,622 | synthesis |
| Placed cells | 133,000 planned | 138,499 after placement | placement stage |
| Outline | about 2:1 at 63% | 346.41 x 173.61 um die, 60,140 um2, 2.00:1, 63.0% | floorplan stage, own `outline` |
| Setup at SS after placement | no worse than -36 ps | +14.5 ps | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +9.3 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +12.9 ps | sign-off `slack` |
| core_clk insertion / skew | 380 ps / 60 ps | 364.2 ps / 34.2 ps at SS | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 417.5 ps at SS | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 45.0 ps (the clock port) | own `clock_slew` |
| Trunk on M5 and M6 | every trunk net | 205 of 205 nets | own `clock_trunk` |
| IR drop (bump-pad feeds) | 2% per rail | 1.74% VDD, 1.80% VSS | sign-off `ir` |
| Power (bench workload) | none | 225.8 mW | sign-off `power` |
| SLVT share | 25% | 0.9% of 158,441 cells | own `slvt_share` |
| Equivalence to the RTL | proof | equivalent (43 s) | `make l2-equiv`, sign-off `equiv` and `rtl` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups | `make signoff` |

## Building each release

`make signoff` builds the three layouts from the committed files and runs the
three sign-offs and the own checks on each: Release 1.0 from synthesis to GDS in
`build/efi_slice`, then ECO 1 on its final database in `build/efi_slice_eco1`
(`make eco1` alone runs the ECO stages), then the derivative in
`build/efi_slice_l2` (`make l2-flow` alone builds it).
`make handoff` and `make handoff-check` write and read back the views of
Release 1.1; add `HANDOFF_LAYOUT=build/efi_slice` for those of Release 1.0.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` for all three configurations.
On a clean clone of commit aa0769d, `make signoff SIGNOFF_FLAGS=--record` took
138.5 minutes (81.7 for the two configurations of Release 1.1) and gave SIGNOFF
PASS for all three configurations, with every own check passing on all three
layouts.

## Running it

Every check runs from a clean checkout with the installed tools:

    make ci

runs the model checks, the unit tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the bench at the other size, the layout flow
through detailed routing with its router and slack checks, the equivalence
proof of the final netlist and the sign-off command's early check on the placed
layout, and then ECO 1 on the layout that it has just built: the ECO stages
with their router and slack checks, the proof of the patched netlist against
the patched RTL, and the patched bench at both sizes in the two-state and the
four-state simulator. The derivative's layout is built through detailed routing
beside the layout of Release 1.0, at 7 threads against 8, with its own floorplan,
router and slack checks, the sign-off command's early check on its placed
layout and the equivalence proof of its final netlist. `.ci/run` installs what
these need and calls `make ci`.
A clean clone of commit 1555b61 passed `.ci/run` with an empty home folder in
27.6 minutes. There the two layouts ended 13 s apart, the Release 1.0 DEF was
byte for byte that of the Release 1.1 run, and the four-state bench of Release
1.1 gave 12 of 12 at each size.

Required tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
  Its configurations are `signoff/efi_slice.toml`,
  `signoff/efi_slice_eco1.toml` and `signoff/efi_slice_l2.toml`, which include
  the locked limits of the same names, and open items stand in
  `signoff/pending`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also holds everything that is
  specific to them.
- Verilator, OpenROAD, OpenSTA, KLayout and Python 3 with pytest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file (Release 1.0) |
| `tb/` | the top-level bench and the macro models |
| `eco/` | ECO 1: RTL and bench patches, design description, layout stages, make include |
| `l2/` | the full-rate derivative: make include and design description |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`), unit tests, bench runners |
| `constraints/` | SDC by mode, clock and interface, and the grade script |
| `flow/` | layout scripts and their settings by stage (`flow/settings/l2` for the derivative) |
| `scripts/` | the project's own checks and picture scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts, make include and notes |
