Release run of Release 2.2
==========================

The release run built commit 7c39057 in a clean clone with an empty build
folder and an empty home folder, with the lock beside it, and ran
``make signoff SIGNOFF_FLAGS=--record``: the five layouts, two at a time
(Release 1.0 and then ECO 1 at 8 threads beside Releases 2.0, 2.1 and 2.2 at
7), then each configuration's sign-off beside its own checks, one configuration
after another, and the equivalence proofs of Releases 2.0 and 2.1. Once the
layouts were built, the hand-off of Release 2.2 and its checks ran beside the
sign-off. A first attempt of the same run at 2d040c2 was stopped by hand after
its layouts, because the own checks of the same layout in the working tree had
failed on missing cell models (scan shift, reset) and on the trunk layers.

Steps
-----

============================================== ========= ======== =========================================
Step (times UTC)                               Exit      Minutes  Result
============================================== ========= ======== =========================================
five layouts, two at a time (11:23 to 11:42)   0         19       final DEFs below
``make handoff HANDOFF_RELEASE=2.2``           0         14       views of ``efi_slice_l2_r2``
``make handoff-check HANDOFF_RELEASE=2.2``     2         9        FAIL: layer 31/0 in the GDS (below)
``make gds-readback-bad-input ...=2.2``        0         0        the GDS without a macro failed, as it must
``make l2s-spares-bad-inputs``                 0         0        PASS on the layout, FAIL on both cut copies
``make l2s-four-state``                        0         0        12 of 12 passed
``make l2s-metal-trial``                       0         4        ``frozen`` 7 of 7 passed
``make l2s-grade-reports``                     2         18       reports written; ``clock_trunk`` FAIL
``make signoff SIGNOFF_FLAGS=--record``        2         126      1.0 to 2.1 PASS; 2.2 ERROR (disk full)
============================================== ========= ======== =========================================

The machine's peak memory was 44.9 GB, with a clean-clone CI run and two
layout runs of the working tree beside the release run.

Results
-------

========== ====================== ======================================= ============
Release    Final DEF              ``signoff run`` (``--record``)           Own checks
========== ====================== ======================================= ============
1.0        ``fa9d8fb1``           SIGNOFF PASS, 28 groups                 PASS
1.1        ``40b219b6``           SIGNOFF PASS, 29 groups                 PASS
2.0        ``d289aed9``           SIGNOFF PASS, 28 groups                 PASS
2.1        ``c44ac98e``           SIGNOFF PASS, 28 groups                 PASS
2.2        ``c104be89``           ERROR: the disk filled up               not finished
========== ====================== ======================================= ============

The final DEFs of Releases 1.0 to 2.1 are byte for byte those of Release
2.1's release run, and a clean-clone CI run of 606c31b built Releases 1.0, 1.1
and 2.2 to the same DEFs. Release 2.1 read 179.95 mW, setup +5.2 ps and hold
+11.6 ps, as in its own release run.

About two hours in, while Release 2.2's sign-off was exporting its layout, the
machine's disk filled up with the build folders of this run, of the CI run and
of the previous release run, which had been left in place. The sign-off of
Release 2.2 stopped with "close for final.odb failed", its own checks and the
equivalence proofs of Releases 2.0 and 2.1 could not write their files, and
``make signoff`` ended with exit 2. The old build folders were then removed.

What ran afterwards, in the working tree at 0d486f7, on the same layouts (the
2.2 layout with the finishing fix below): the sign-off of
``signoff/efi_slice_l2_spare.toml`` with ``--record``, SIGNOFF PASS with 28
groups (180.28 mW, setup +11.5 ps, hold +11.5 ps, drop 0.93% VDD and 0.90% VSS,
mutants 29 of 30 and 19 of 20); the own checks, all passing but
``clock_trunk``; the steady-window power, 184.17 mW; ``make l2-equiv`` and
``make l2p-equiv``, both EQUIVALENT, on layouts rebuilt to ``d289aed9`` and
``c44ac98e``; and the hand-off of Release 2.2 with its read-back (below).

Hand-off and the blockage layer
-------------------------------

``make handoff-check HANDOFF_RELEASE=2.2`` failed in the release run: the
GDS read-back found layer 31/0, which is in no layer of the kit's map, in the
top cell. The layout carried two placement blockages of 0.324 um beside the
clock pin buffer, which keep the tree's root from abutting it (runs of
``runs/spares_l2.rst``), and the GDS writer streamed them as shapes. Commit
0d486f7 takes the placement blockages out at the finishing stage, before the
fill. The layout of Release 2.2 then differs from the release run's only in
that section and in six fillers in the two gaps (final DEF ``b07be732``
against ``c104be89``; every component, wire and via else is the same), and
``make handoff`` and ``make handoff-check HANDOFF_RELEASE=2.2`` at 0d486f7 in
the working tree passed, the read-back of a GDS without one macro failing as
it should. The other layouts have no blockages and are unchanged (2.0 and 2.1 were
rebuilt with it to the same DEFs). The sign-off and own checks above ran on the
fixed layout.

Not run or not met
------------------

- The release run did not finish: Release 2.2's sign-off, own checks and the
  equivalence proofs of Releases 2.0 and 2.1 of ``make signoff`` were run
  afterwards in the working tree, not in a clean clone.
- The release bars (``--release``) of ``signoff/efi_slice_l2_spare.toml`` were
  not run; with ``clock_trunk`` open they could not pass.
- ``clock_trunk`` of Release 2.2 fails: 184 of 188 trunk nets on M5 and M6
  (``signoff/pending``).
- The steady-window power of Release 2.2 was not run.
