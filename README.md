# songlark-efi: E-field imaging slice

`efi_slice` is one slice of a compact-array station processor. It takes one
sub-band of a 256-element dual-polarization array as 4+4-bit samples, pads the
16 x 16 lattice to a 32 x 32 aperture grid, transforms it in two dimensions for
each polarization, corrects polarization leakage pixel by pixel, and accumulates
the four Stokes parameters over 3 to 65,535 frames into 32 x 32 images. It is
built on ASAP7 at 1.4 GHz (714 ps) with 16 SRAM macros, under a 15-year
long-life grade, and is handed to chip integration as a hardened block.

![Routed layout](doc/figures/efi_slice_routed.png)

## Targets and measured results

Layout figures come from the final layout of commit 712fd8c (RTL of f22e1f6),
built by `make flow` and judged by the whole sign-off run and the project's own
checks in `runs/signoff_final.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period (bench workload) | 512 cycles (stated for L = 2) | 1,024 at L = 1 (built), 512 at L = 2 | sign-off `goals`, bench |
| Placed cells | about 85,000 | 88,682 at L = 1 | placement stage |
| Setup at SS after placement | no worse than -36 ps | -79.7 ps (met after the tree) | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +6.5 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +10.5 ps | sign-off `slack` |
| Unaged hold at SS and FF | 0 | met | own `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 370.1 ps / 25.5 ps at SS | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 412.9 ps at SS | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.8 ps (the clock port) | own `clock_slew` |
| Trunk on M5 and M6 | every trunk net | 132 of 148 nets | own `clock_trunk` |
| Starting utilization, aspect | 63%, about 2:1 | 63.0%, 1.79:1 | floorplan check, own `outline` |
| IR drop (bump-pad feeds) | 2% per rail | 1.29% VDD, 1.44% VSS | sign-off `ir` |
| Bench | 12 runs, BENCH PASS | 12 of 12, about 5 s | sign-off `bench` |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30 / 18 of 20; 98.8% lines, 96.4% branches | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent | `make equiv`, sign-off `equiv` and `rtl` |
| SLVT share | 25% | 0% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, `goals` open | `runs/signoff_final.rst` |

## What is closed and what is open

RTL freeze is declared at commit f22e1f6. Later RTL changes need a reason from
a report, a review or a failing test.

Closed: the specification, interface, integration notes and review table; the
bit-exact model and its vectors; the full-size RTL at L = 1 and 2; the
self-checking bench with mutants and coverage; constraints for the `func`,
`shift` and `capture` modes with the grade script; the flow from synthesis to
GDS with scan, clock tree, routing, routed repair and the hand-off views
(`make handoff`); the equivalence proof of the final netlist in CI. Setup and
hold are met in every mode at SS and FF, and so are the aged and unaged hold,
the clock insertion, skew and slew reports.

The design is not signed off. The first three items below stand in
`signoff/pending` with their figures:

- The throughput goal of 512 cycles a frame is stated for L = 2. The trial
  placement put L = 2 at 132,719 cells and L = 1 at 90,407, so the slice is built
  at L = 1, which sustains 1,024 cycles a frame (`runs/lanes_choice.rst`).
- Sixteen of 148 clock trunk nets leave M5 and M6, mostly onto M7 in the macro
  channels, where the detailed router leaves the global routes. The trunk
  report of the grade therefore fails.
- The outline is 1.79:1 against about 2:1: the macro stack fixes the height and
  the 63% starting utilization the width.
- The placed layout misses its -36 ps setup target; timing is met after the
  clock tree and routing.
- The four surviving mutants cannot change the slice's behaviour (reasons in
  `runs/signoff_final.rst`). The bench drives U into negative saturation but
  not Q or V.
- The sign-off command's own comparison of the netlist with the RTL left 385 of
  45,958 compare points to random simulation; the equivalence proof in CI covers
  the whole netlist.

## Running it

Every check runs from a clean checkout with the installed tools:

    make ci

runs the model checks, the unit tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the bench at the other size, the layout flow
through detailed routing with its router and slack checks, the equivalence
proof of the final netlist (`make equiv`) and the sign-off command's early check
on the placed layout. `make signoff` runs the whole sign-off command and then
the project's own checks, and `make handoff` writes the hand-off views. `.ci/run` installs what
these need and calls `make ci`. A clean clone of commit 9aeb2b5 passed
`.ci/run` with an empty home folder in 11 minutes, with the same final layout
as the whole sign-off run.

Required tools:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the design off.
  Its configuration is `signoff/efi_slice.toml`, which includes the locked
  limits `signoff/efi_slice.limits.toml`, and open items stand in
  `signoff/pending`.
- The synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also holds everything that is
  specific to them.
- Verilator, OpenROAD, OpenSTA, KLayout and Python 3 with pytest.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and the macro models |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/` | vectors (`tests/cases/`), unit tests, bench runner |
| `constraints/` | SDC by mode, clock and interface, and the grade script |
| `flow/` | layout scripts and their settings by stage |
| `scripts/` | the project's own checks and picture scripts |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | tool-specific scripts, make include and notes |
