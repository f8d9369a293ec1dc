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

STEPS_TABLE

Results
-------

RESULTS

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
it should. The other layouts have no blockages and are unchanged. The sign-off
and own checks of the fixed layout were not run again in this session; the
release bars of ``signoff/efi_slice_l2_spare.toml`` were not run.

Not run or not met
------------------

NOT_RUN
