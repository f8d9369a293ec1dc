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

Release 1.0 is commit 84e244f. Every figure below comes from its release
run: a clean clone built from synthesis to GDS into an empty build folder at 8
threads, then `make signoff`, `make handoff` and `make handoff-check`
(`runs/release_1_0.rst`). The RTL is that of commit f22e1f6.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period (bench workload) | 1,024 cycles at L = 1 | 1,024 at L = 1 (512 at L = 2) | sign-off `goals`, bench |
| Die area, outline | 53,000 um2, about 2:1 at 63% | 52,549 um2, 1.996:1, 63.0% | sign-off `goals`, own `outline` |
| Placed cells | about 85,000 | 89,657 at L = 1 | placement stage |
| Setup at SS after placement | no worse than -36 ps | +16.3 ps | placement stage, ideal clocks |
| Setup, every mode, SS and FF | 0 | +14.0 ps | sign-off `slack` |
| Hold, every mode, SS and FF | 0 | +8.9 ps | sign-off `slack` |
| Aged setup and hold, unaged hold | every row clean | +12.5 ps setup, +9.4 ps hold; unaged hold +10.4 ps | own `aged_timing`, `unaged_hold` |
| core_clk insertion / skew | 380 ps / 60 ps | 373.1 ps / 47.7 ps at SS | own `clock_latency` |
| ctrl_clk insertion | 450 ps | 424.3 ps at SS | own `clock_latency` |
| Clock slew at every tree pin | 45 ps | 44.9 ps (the clock port) | own `clock_slew` |
| Trunk on M5 and M6 | every trunk net | 124 of 124 nets | own `clock_trunk` |
| IR drop (bump-pad feeds) | 2% per rail | 1.76% VDD, 1.68% VSS | sign-off `ir` |
| Power (bench workload) | none | 191.8 mW | sign-off `power` |
| Bench | 12 runs, BENCH PASS | 12 of 12, RTL and gate level | sign-off `bench`, `gatesim` |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30 / 18 of 20; 99.0% lines, 96.6% branches | sign-off `mutants`, `coverage` |
| Equivalence to the RTL | proof | equivalent | `make equiv`, sign-off `equiv` and `rtl` |
| SLVT share | 25% | 0% | own `slvt_share` |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups, nothing pending | `runs/release_1_0.rst` |

The grade's two reports are in `runs/grade_aged_timing.txt` and
`runs/grade_clock_trunk.txt`, and the causes and fixes that closed the layout in
`runs/signoff_closure.rst`.

## What is closed and what is open

RTL freeze is declared at commit f22e1f6. Later RTL changes need a reason from
a report, a review or a failing test.

The design is signed off. The release run's whole sign-off gave SIGNOFF PASS,
every one of the project's own checks passed (scan shift, reset unknowns,
clock latency, clock slew, clock trunk, unaged hold, aged timing, SLVT share,
outline and bump sources), and `signoff/pending` is empty. The release bars
(`signoff run --release`) passed on the same build as well, with 29 groups.

Closed: the specification, interface, integration notes and review table; the
bit-exact model and its vectors; the full-size RTL at L = 1 and 2; the
self-checking bench with mutants and coverage, which drives Q, U and V into
negative saturation; constraints for the `func`, `shift` and `capture` modes
with the grade script; the flow from synthesis to GDS with scan, clock tree,
trunk routing, routing, routed repair and the hand-off views (`make handoff`,
read back by `make handoff-check`); the equivalence proof of the final netlist
in CI; the grade's aged timing and clock trunk reports.

Known weaknesses, none of them in `signoff/pending`:

- The four surviving mutants cannot change the slice's behaviour (reasons in
  `runs/signoff_final.rst`).
- The sign-off command's own comparison of the netlist with the RTL left 387 of
  45,958 compare points to random simulation; the equivalence proof in CI covers
  the whole netlist.
- In the four-state simulator 10 of the 12 bench runs read CLIP as unknown,
  because the first frame after reset is corrected with the unwritten
  coefficient set (`make bench-four-state`, `runs/four_state_bench.rst`). The
  bench's samples cannot clip, so silicon reads 0; louder frames could set CLIP
  from the macros' power-up contents, which the specification now states.
- The macros have one timing view, used at every corner, so their timing at SS
  and FF is an estimate.

## Running it

Every check runs from a clean checkout with the installed tools:

    make ci

runs the model checks, the unit tests, the sign-off command's lock, design,
bench, mutant and coverage checks, the bench at the other size, the layout flow
through detailed routing with its router and slack checks, the equivalence
proof of the final netlist (`make equiv`) and the sign-off command's early check
on the placed layout. `make signoff` runs the whole sign-off command and then
the project's own checks, `make handoff` writes the hand-off views and `make handoff-check` reads them back. `.ci/run` installs what
these need and calls `make ci`. A clean clone of commit 92f9686 passed
`.ci/run` with an empty home folder in 20 minutes.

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
