Release 1.1
===========

Release 1.1 of the imaging slice is commit 80e6976: the layout of Release 1.0 with ECO 1, which makes CLIP report
a clip only in a frame that the Stokes unit accumulates (``runs/eco1.rst``). Its release run rebuilt everything
from a clean clone of that commit into an empty build folder, at the Makefile's 8 threads, and ran both sign-off
configurations, the own checks on both layouts and the hand-off views of the patched layout::

    git clone <repository> songlark-efi && cd songlark-efi     # build/ an empty folder
    make signoff SIGNOFF_FLAGS=--record                         # Release 1.0 from synthesis to GDS, ECO 1 on it,
                                                                # both sign-offs and the own checks on both layouts
    make eco1-grade-excerpts                                    # the grade's two reports of Release 1.1 into runs/
    make handoff                                                # hand-off views of Release 1.1
    make handoff-check                                          # every view read back

=============================== ============ ==================================================
Step                            Time         Result
=============================== ============ ==================================================
``make signoff``                81.7 min     SIGNOFF PASS for both configurations, own checks
                                             PASS on both layouts (exit 0)
``make eco1-grade-excerpts``    1 s          both reports copied (exit 0)
``make handoff``                8.9 min      every view written (exit 0)
``make handoff-check``          5.1 min      PASS, every message explained (exit 0)
=============================== ============ ==================================================

The final DEFs of both layouts are byte for byte those that a clean clone of f1e1538 built for CI earlier the same
day, and the Release 1.0 DEF is the one of its own release run, so both layouts repeat at 8 threads.

Result
------

Both releases are signed off. The two sign-off runs gave::

    SIGNOFF PASS efi_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS efi_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check passed on both layouts: scan_shift (14,488 flops through 16 chains), reset_unknowns,
clock_latency, clock_slew, clock_trunk, unaged_hold, aged_timing, slvt_share, outline and bump_sources. The
patched design's bench, mutants and coverage ran in its own sign-off at the same bars, and its ``frozen`` check
compared the patched layout with the released final DEF.

``make signoff`` does not pass ``--release``, so the release bars of Release 1.1 were run after it on the same
build, with ``signoff run signoff/efi_slice_eco1.toml --release --out build/signoff/release_eco1``, against the
record that the run had just written and that is committed in ``runs/signoff.csv``. They took 17.8 minutes and
gave::

    SIGNOFF PASS efi_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures
-------

============================================ ============================= =============================
Figure                                       Release 1.1 (efi_slice_eco1)  Release 1.0 (efi_slice)
============================================ ============================= =============================
Frame period (bench workload)                1,024 cycles at L = 1         1,024 cycles at L = 1
Die, aspect, starting utilization            323.84 x 162.27 um, 1.996:1   the same
Placed instances (fill and taps included)    108,711                       108,709
Setup, every mode at SS and FF               +14.0 ps (func at SS)         +14.0 ps (func at SS)
Hold, every mode at SS and FF                +8.9 ps (func at FF)          +8.9 ps (func at FF)
Aged setup / hold, unaged hold (own)         +12.5 / +9.4 ps, +10.4 ps     the same
core_clk insertion / skew at SS              373.1 / 47.7 ps               the same
ctrl_clk insertion / skew at SS              424.3 / 19.4 ps               the same
Worst clock slew                             44.9 ps (the clock port, SS)  the same
Trunk                                        124 of 124 nets on M5 and M6  the same
IR drop                                      1.76% VDD, 1.68% VSS          the same
Power                                        191.83 mW                     191.83 mW
Mutants                                      28 of 30, 18 of 20            28 of 30, 18 of 20
Coverage, lines / branches                   99.0% / 96.7%                 99.0% / 96.6%
rtl compare points left to random cycles     401 of 45,958                 1,334 of 45,958
SLVT share                                   0%                            0%
Router and DRC violations                    0, 0                          0, 0
Frozen: cells added, removed, resized,       2, 0, 0, 0; 5                 not applicable
moved; nets rerouted
============================================ ============================= =============================

Items still in the pending list
-------------------------------

None. ``signoff/pending`` is empty, for both configurations. The known weaknesses that are not sign-off items are
listed in the README.

What was not run or not judged
------------------------------

- The sign-off DRC read 113 of the die's 561 windows on each layout, and 104,053 markers in 15 rules that stock
  blocks break too are not judged on either. The
  macros are black boxes taken as their LEF pins.
- The rtl check leaves compare points to 20,000 random cycles, and their number changes from run to run: 1,334
  for Release 1.0 here against 387 in its own release run, for the same layout, and 401 for Release 1.1.
  ``make equiv`` and ``make eco1-equiv`` prove the whole final netlists equal to their RTL with scan held off, in
  CI.
- The four-state bench is not part of ``make signoff``. It runs in CI on the patched design
  (``make eco1-four-state``, 12 of 12 at both sizes) and fails 10 of 12 on Release 1.0.
- The macros have a single timing view, used at every corner, so every path into or out of a macro is an
  estimate at SS and FF.
- The GDS of the hand-off was not read back beyond the stream's own check, and the abstract has no antenna
  values (``runs/handoff.rst``).
