Release 1.1
===========

Release 1.1 is commit 5cbf419. It was cloned into an empty folder, with ``build/`` empty, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it: both levels of release 1.0 from synthesis to GDS on 8 threads, the check that
they came out bit for bit as in release 1.0's run, the ECO on the top's routed database (runs/eco_low_mark.rst),
the sign-off command at kv_core, at the top and at the ECO on 12 cores each with the release bars, the checks of
ours on both final netlists, flat timing and both hand-off sets. It took 2,373 s, and every step passed.

Sign-off
--------

::

    SIGNOFF PASS kv_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS calypso_kvc: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS calypso_kvc_1_1: 32 passed; not applicable: antenna, faults
    figures: bench_vector_cycles=32 synth_cells=11534 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2456.7 wire_length_um=1.9962e+05 power_mw=88.008 period_ns=0.909 setup_slack_ns=0.04251 hold_slack_ns=0.007249 timed_endpoints=20696 exceptions=12 excepted_endpoints=1192 max_delays_ns=0.909

The figures of kv_core and calypso_kvc equal those of release 1.0's run (runs/release_1_0.rst).

Checks of ours
--------------

On release 1.0's netlists, as in release 1.0's run, and then::

    check-rebuild-1.0: PASS   (synth.v, 8_eco.def and 8_eco.gds of both levels equal release 1.0's SHA-256)

On the ECO's final netlist (``9_low_mark.v``) with kv_core's::

    check-xprop: PASS (RTL, synthesized and routed, 813 clk samples each)
    check-scan: PASS (39 chains, longest 466)
    check-powerdown: PASS, seeds 5, 11 and 17 (84, 84 and 81 s)
    check-slvt: PASS (SLVT 8.4% of 45555 instances, limit 25%)
    flat func SS: setup 24.3 ps, hold 17.8 ps; 0 beyond kv_core's budgets
    flat func FF: setup 197.1 ps, hold 7.2 ps; 0 beyond kv_core's budgets
    flat shift SS: setup 103.0 ps; flat shift FF: hold 7.2 ps
    eco hand-off: PASS, the LEF equals release 1.0's

Flat timing passed in all six sessions; kvoff gave the same slacks as func.

Further DRC draws
-----------------

Sign-off's deck runs on a fifth of a die's 10 um windows (36 of kv_core's 176, 60 of the top's 300). Four further
draws at each level ran on the release build with ``signoff run --only drc --seed N -j 3``, each with its own
``--out``. Each passed (0 violations). Windows placed by the median of their markers (``scripts/drc_windows.py``):

=============== ====== ======== ============ ===========================
level           draw   time (s) windows new  distinct windows so far
=============== ====== ======== ============ ===========================
kv_core         release  --     35           35
kv_core         seed 2 410      22           57
kv_core         seed 3 387      11           68
kv_core         seed 4 374      10           78
kv_core         seed 5 373      6            84 of 176
calypso_kvc_1_1 release  --     55           55
calypso_kvc_1_1 seed 2 687      28           83
calypso_kvc_1_1 seed 3 724      13           96
calypso_kvc_1_1 seed 4 711      9            105
calypso_kvc_1_1 seed 5 718      10           115 of 300
=============== ====== ======== ============ ===========================

A window whose markers' median falls in a neighbour is counted there, so these counts are of placed windows, not
of the draws' own lists. About half of kv_core and 60% of the top was never checked by the deck.

1.1 hand-off set
----------------

``make eco-handoff`` wrote 18 views and the manifest to ``build/eco/handoff/``: calypso_kvc.gds, calypso_kvc.lef,
calypso_kvc.v, kv_core.v, calypso_kvc.upf, calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib, calypso_kvc_{ss,tt,ff}.spef,
kv_core.spef, calypso_kvc_{func,kvoff,shift}.sdc and MANIFEST.csv.

Not run in this release run: CI (``.ci/run``), which passed on a clean clone of commit 5cbf419 with an empty HOME
in an earlier run (``1 passed, 0 failed``, 997 s beside other runs); the Murphi models (``make model``).
Seen in the log: make warns that the hand-off rules override the ECO's recipe for ``9_low_mark.v`` when the
hand-off set is written from the ECO (an empty recipe for a file that exists by then); the run is not affected.
