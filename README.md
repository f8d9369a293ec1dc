# songlark-efi: E-field imaging slice

`efi_slice` is one slice of a compact-array station processor. It takes one
sub-band of a 256-element dual-polarization array as 4+4-bit samples, pads the
16 x 16 lattice to a 32 x 32 aperture grid, transforms it in two dimensions for
each polarization, corrects polarization leakage pixel by pixel, and accumulates
the four Stokes parameters over 3 to 65,535 frames into 32 x 32 images. It is
built on ASAP7 at 1.4 GHz (714 ps) with 16 SRAM macros, under a 15-year
long-life grade, and is handed to chip integration as a hardened block.

![Placed layout](doc/figures/efi_slice_placed.png)

## Targets and measured results

Figures come from the runs recorded in runs/ on this branch. The layout
figures are at placement (ideal clocks, slow corner, grade derates).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period (bench workload) | 512 cycles (stated for L = 2) | 1,024 cycles at L = 1, 512 at L = 2 | bench `workload` |
| Placed cells | about 85,000 | 90,831 at L = 1 | placement run |
| Setup at SS, placement | WNS no worse than -36 ps | -3.3 ps (routed +0.7 ps) | placement run |
| core_clk / ctrl_clk | 714 / 1,428 ps | constrained | constraints/ |
| Starting utilization, aspect | 63%, about 2:1 | 63.0%, 2.0 | floorplan run |
| IR drop at floorplan (bump-pad feeds, macro power) | 2% per rail | 0.51% VDD, 0.64% VSS | power-grid run |
| Bench | BENCH PASS, 12 runs | 12 of 12 pass, about 5 s | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.8% lines, 97.4% branches | sign-off `coverage` |
| Insertion delay, skew, clock slew | 380 / 450 ps, 60 ps, 45 ps | not yet measured | clock tree not built |
| Routing, DRC, LVS, sign-off | SIGNOFF PASS | not yet run | |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact model and
its vectors; the full-size RTL at L = 1 and 2; the self-checking bench with
mutants and coverage; constraints for the `func`, `shift` and `capture` modes
with the grade script; the flow through placement with scan.

Open:

- The throughput goal of 512 cycles a frame is stated for L = 2. The trial
  placement put L = 2 at 132,719 cells and L = 1 at 90,407, so the slice is built
  at L = 1, which sustains 1,024 cycles a frame (see `runs/lanes_choice.rst`).
- Whole sign-off run: structure, crossings, slack (hold in test modes), electrical (scan_en slew) and the throughput goal fail; see runs/ and signoff/pending.

## Running it

Every check runs from a clean checkout with the installed tools:

    make ci

runs the model checks, the unit tests, the sign-off command's lock, design,
bench and mutant checks, the bench at the other size, the layout flow and the
sign-off command's early check on the placed layout. `.ci/run` installs what
these need and calls `make ci`.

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
