Release 1.0
===========

Release 1.0 of the imaging slice is commit 84e244f. Its release run rebuilt everything from a clean clone
of that commit into an empty build folder, at the Makefile's 8 threads, and ran the whole sign-off, the own
checks and the hand-off views::

    git clone <repository> songlark-efi && cd songlark-efi     # build/ an empty folder
    make signoff SIGNOFF_FLAGS=--record                         # synthesis to GDS, sign-off, own checks
    make grade-excerpts                                         # the grade's two reports into runs/
    make handoff                                                # hand-off views
    make handoff-check                                          # every view read back

========================== ============ ==========
Step                       Time         Result
========================== ============ ==========
``make signoff``            48.7 min     SIGNOFF PASS, own checks PASS (exit 0)
``make grade-excerpts``     1 s          both reports copied (exit 0)
``make handoff``            6.2 min      every view written (exit 0)
``make handoff-check``      5.5 min      PASS, every message explained (exit 0)
========================== ============ ==========

The final DEF of the release run is byte for byte the one that the flow of commit 125ee95 wrote in the working
tree, so the layout repeats at 8 threads.

Result
------

The design is signed off. The whole sign-off gave::

    SIGNOFF PASS efi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed: scan_shift (14,488 flops through 16 chains), reset_unknowns, clock_latency,
clock_slew, clock_trunk, unaged_hold, aged_timing, slvt_share, outline and bump_sources. The grade's two reports
are ``runs/grade_aged_timing.txt`` and ``runs/grade_clock_trunk.txt``, copied by ``make grade-excerpts`` from this
run. A candidate run of commit 125ee95 an hour earlier had failed only gate-level simulation, on a bench
fault that counted a random start state's image beat before the first reset (``runs/signoff_closure.rst``);
84e244f fixes the bench and changes no design file.

``make signoff`` does not pass ``--release``, so the release bars were run after it on the same build, with
``signoff run signoff/efi_slice.toml --release --out build/signoff/release``. The first such run failed only its
record check, because the clone still held the older ``runs/signoff.csv`` (wire length 530,630 um recorded
against 577,413 um measured). With the record of this run committed (commit 8556bb5, which changes no design,
flow or bench file), the release bars gave::

    SIGNOFF PASS efi_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A clean clone of 75a042a, which differs from 84e244f only in the pin order
file under ``doc/``, passed ``.ci/run`` with an empty home folder in 22 minutes.

Figures
-------

============================================ ===================================================
Figure                                       Release run
============================================ ===================================================
Frame period (bench workload)                1,024 cycles at L = 1
Die, aspect, starting utilization            323.84 x 162.27 um (52,549 um2), 1.996:1, 63.0%
Placed instances (fill and taps included)    108,709; 89,657 cells after placement
Setup, every mode at SS and FF               +14.0 ps (func at SS)
Hold, every mode at SS and FF                +8.9 ps (func at FF)
Aged setup / hold, unaged hold (own)         +12.5 / +9.4 ps, +10.4 ps
core_clk insertion / skew                    373.1 / 47.7 ps at SS, 278.3 / 41.9 at TT, 224.5 / 40.6 at FF
ctrl_clk insertion / skew                    424.3 / 19.4 ps at SS
Worst clock slew                             44.9 ps (the clock port, SS)
Trunk                                        124 of 124 nets on M5 and M6; M4 40.1 um in via stacks
IR drop                                      1.76% VDD, 1.68% VSS
Power                                        191.8 mW, 123.7 mW of it in the macros
Mutants, coverage                            28 of 30, 18 of 20; 99.0% lines, 96.6% branches
SLVT share                                   0%
Router and DRC violations                    0, 0
============================================ ===================================================

Items still in the pending list
-------------------------------

None. ``signoff/pending`` is empty. The known weaknesses that are not sign-off items are listed in the README:
the four surviving mutants, the 387 compare points of the rtl check left to random simulation, the unknown CLIP in
the four-state bench, and the single macro timing view.

What was not run or not judged
------------------------------

- The sign-off DRC read 113 of the die's 561 windows, and 104,053 markers in 15 rules that stock blocks break too
  are not judged. The macros are black boxes taken as their LEF pins.
- The rtl check left 387 of 45,958 compare points to 20,000 random cycles; ``make equiv`` proves the whole final
  netlist equal to the RTL with scan held off.
- The macros have a single timing view, used at every corner, so every path into or out of a macro is an
  estimate at SS and FF.
- The GDS of the hand-off was not read back beyond the stream's own check, and the abstract has no antenna
  values (``runs/handoff.rst``).
