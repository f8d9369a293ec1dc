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

Layout figures come from commit 191da02. The routed figures are from run
`final-l1-round2` and the placed slack and pictures from the clean-clone CI run
`ci-clean-191da02` (both in `runs/layout_round2.rst`), timed by the sign-off
command's slack and electrical checks and the project's own clock scripts. The
whole sign-off run is the one in `runs/signoff_first.rst`, made on an earlier
layout of the same flow.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Frame period (bench workload) | 512 cycles (stated for L = 2) | 1,024 at L = 1 (built), 512 at L = 2 | bench `workload` |
| Placed cells | about 85,000 | 90,831 at L = 1 | `runs/lanes_choice.rst`, timing round 2 |
| Setup at SS after placement | no worse than -36 ps | +12.2 ps | CI flow run on a clean clone of 191da02 |
| Setup at SS after routing | 0 | -0.13 ps, one endpoint | sign-off slack check |
| Hold, every mode and corner | 0 | +11.3 ps worst | sign-off slack check |
| core_clk insertion / skew | 380 ps / 60 ps | 374 ps / 30 ps at SS | own clock script |
| ctrl_clk insertion | 450 ps | 447 ps at SS | own clock script |
| Clock slew at every tree pin | 45 ps | 45.2 ps at the clock port | own slew script |
| Data slew | 75 ps | met | sign-off electrical check |
| Trunk on M5 and M6 | every trunk net | 131 of 138 nets | own trunk script |
| Starting utilization, aspect | 63%, about 2:1 | 63.0%, 1.79:1 | floorplan check |
| IR drop (bump-pad feeds) | 2% per rail | passed | sign-off `ir`, first whole run |
| Bench | 12 runs, BENCH PASS | 12 of 12, about 6 s | sign-off `bench` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% lines and branches | 98.8%, 97.4% | sign-off `coverage` |
| SLVT share | 25% | 0% | own script |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed | `runs/signoff_first.rst` |

## What is closed and what is open

Closed: the specification, interface and review table; the bit-exact model and
its vectors; the full-size RTL at L = 1 and 2; the self-checking bench with
mutants and coverage; constraints for the `func`, `shift` and `capture` modes
with the grade script; the flow from synthesis to GDS with scan, clock tree,
routing, routed repair and the hand-off views (`make handoff`).

The design is not signed off. Open, each with its figure in `signoff/pending`:

- The throughput goal of 512 cycles a frame is stated for L = 2. The trial
  placement put L = 2 at 132,719 cells and L = 1 at 90,407, so the slice is built
  at L = 1, which sustains 1,024 cycles a frame (`runs/lanes_choice.rst`).
- Setup after routing misses by 0.13 ps on one endpoint.
- The AXI4-Lite port enable takes `rst_n` outside the synchronizers, which the
  reset-crossing rule rejects, and two address bits are unread without an entry.
- Clock slew at the clock port is 45.2 ps, seven trunk nets leave M5 and M6,
  and the outline is 1.79:1.
- No whole sign-off run has been made on the latest layout. RTL freeze is not
  declared.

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
