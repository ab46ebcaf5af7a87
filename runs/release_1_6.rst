Release 1.6 run
===============

A whole ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of commit 048ddc4, with ``build/``
empty, built both levels to GDS and ran the sign-off command with the release bars at the four configurations,
our checks on the final netlists, flat timing at both grades, the hand-off set and the LEF check. It took about
3,900 s with 12 sign-off cores and ended with exit status 0.

::

   SIGNOFF PASS kv_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kv_core_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS calypso_kvc: 31 passed; not applicable: lock, frozen, antenna
   SIGNOFF PASS calypso_kvc_1g2: 31 passed; not applicable: lock, frozen, antenna
   PASS  record       16 of 16 items passed, 0 s          (each kv_core run)
   PASS  record       17 of 17 items passed, 0 s          (each top run)
   PASS  faults       23 of 23 items passed, 334 s        (calypso_kvc)
   check-lef-1.1: PASS, the LEF equals release 1.1's
   manifest: 21 files in build/handoff/MANIFEST.csv

The lock check had nothing to compare in a clone outside the project's shared folder; it passed in the work
tree's run of commit 0ddba8e. The records compared against those that the work tree's run wrote, and every figure
of the four reports equals that run's but the simulation's wall time. Both levels' GDS equal the work tree's byte
for byte, so the figures of ``runs/ring_places.rst`` are this release's. Our checks passed: xprop, scan (39
chains, longest 456), power-down at seeds 5, 11 and 17, gating (12 memories, 135 gates), SLVT, hold cells,
spares, 0 of 21 unit tests failed, and flat timing in every mode at SS and FF at both grades (+68.1 and +29.1 ps
setup, +7.1 ps hold, 0 ports beyond kv_core's budgets). The hand-off GDS and LEF hashes are in
``runs/release_hand-off.sha256``. No DRC draw beyond sign-off's own was made.
