Release 1.3
===========

Release 1.3 is commit 81bb974. It was cloned into an empty folder, with ``build/`` empty, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it on 8 layout threads and 12 sign-off cores. It rebuilt release 1.2 at both
levels and checked it bit for bit, signed off ``kv_core`` and the 1.2 top with the release bars, ran the checks
of ours on the 1.2 netlists, flat timing, the 1.2 hand-off set and the LEF check, then applied the ECO, signed off
``calypso_kvc_1_3`` with the release bars beside the checks of ours on the ECO's netlist and database, and ran
the ECO's flat timing and its hand-off set. It took 3,503 s, and every step passed (``RELEASE EXIT 0``). The ECO's
GDS came out equal to that of the working build on which the DRC draws of ``runs/eco_refused.rst`` ran
(``b60a20c6...``).

The clone stood outside the project's folder, where sign-off finds no copy of the locked limits to compare, so
``lock`` was not applicable in this run; in the working tree the same configurations pass it (1 of 1).

Rebuild of release 1.2
----------------------

::

    kv_core/synth.v: OK
    kv_core/8_eco.def: OK
    kv_core/8_eco.gds: OK
    calypso_kvc/synth.v: OK
    calypso_kvc/8_eco.def: OK
    calypso_kvc/8_eco.gds: OK
    check-rebuild-1.2: PASS

Sign-off
--------

::

    SIGNOFF PASS kv_core: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    figures: ... setup_slack_ns=0.015014 hold_slack_ns=0.008308 timed_endpoints=26628 ...
    SIGNOFF PASS calypso_kvc: 31 passed; not applicable: lock, frozen, antenna
    figures: ... power_mw=87.977 period_ns=0.909 setup_slack_ns=0.037809 hold_slack_ns=0.005904 ...
    PASS  frozen       17 of 17 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       21 of 21 items passed, 213 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_vector_cycles=32 synth_cells=10775 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2568.3 wire_length_um=2.0847e+05 power_mw=87.98 period_ns=0.909 setup_slack_ns=0.037743 hold_slack_ns=0.005921 timed_endpoints=20702 exceptions=12 excepted_endpoints=1198 max_delays_ns=0.909
    SIGNOFF PASS calypso_kvc_1_3: 32 passed; not applicable: lock, antenna

The ECO's goals read 0 cells added, removed, resized and moved and 22 nets rerouted (at most 22), and its frozen
items 0 changes on the base layers, pins, pin order, outline and each of V0, V4 to V9, M5 to M9 and Pad. Its IR
items read VDD 1.29%, VDD_KV 0.81% and VSS 0.88% (limit 1.9%), as release 1.2's. Mutants of the patched RTL: 27 of
30 and 19 of 20 caught. The faults are release 1.2's surviving mutants, the flag's mutant and a bad input for each
check of ours on the ECO's database, the route diff and the spare list among them. ``kv_core`` signed off on its
new budgets (``runs/eco_refused.rst``), with the record renewed from the working build's run.

Checks of ours on the ECO
-------------------------

::

    check-xprop: PASS
    check-scan: PASS (39 chains, longest 457)
    check-powerdown: PASS (+test=power +seed=5, 79 s)
    check-powerdown: PASS (+test=power +seed=11, 74 s)
    check-powerdown: PASS (+test=power +seed=17, 73 s)
    check-slvt: PASS (SLVT 6.2% of 46005 instances, limit 25%)
    unit-tests: 0 of 11 failed
    check_floorplan calypso_kvc: 16 passed, 0 failed
    spares calypso_kvc: 23 clusters (21 wholly idle), 506 cells (7 used), 2.47% of 20488 placed instances; worst register u_paging.flight_valid\[3\]$_SDFFE_PP0P_, 21.8 um from spare_power_1
    check-spares calypso_kvc: PASS
    Verdict: EQUIVALENT
    flat func SS: setup 15.0 ps, hold 20.9 ps
    flat func FF: setup 193.8 ps, hold 3.5 ps
    flat shift SS: setup 107.8 ps, hold 20.9 ps
    flat shift FF: setup 517.1 ps, hold 5.9 ps
    flat func SS budgets: kv_core mean clock arrival 242.8 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat func FF budgets: kv_core mean clock arrival 141.5 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    check-lef-1.1: PASS, the LEF equals release 1.1's

kvoff gave the same slacks as func. The spare check lists the seven used spares with their functions. The hold
classes count 1,181 hold buffers at the ECO's top and 1,410 in ``kv_core``, as in release 1.2. The checks of ours
on release 1.2's netlists in the same run passed as in its own release run (scan longest 456, flat func FF hold
+3.5 ps, 0 ports beyond the budgets).

Hand-off set
------------

``make eco-handoff`` wrote 18 views and the manifest to ``build/eco/handoff/``: calypso_kvc.gds, calypso_kvc.lef,
calypso_kvc.v, kv_core.v, calypso_kvc.upf, calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib, calypso_kvc_{ss,tt,ff}.spef,
kv_core.spef, calypso_kvc_{func,kvoff,shift}.sdc and MANIFEST.csv. Against the 1.2 set of the same run,
``kv_core.v``, ``kv_core.spef``, ``calypso_kvc.upf`` and ``calypso_kvc.lef`` are equal byte for byte. The hand-off
GDS of each release:

======== ======== ================================================================
release  commit   SHA-256 of calypso_kvc.gds
======== ======== ================================================================
1.0      4606fe7  10ca1a0a79e561ed4de528ed157861208314a049dfd9cb293538649fe0eaed76
1.1      5cbf419  3296fac52b40787c134157365e48068ed06d4888e2180482d72b743f0ec9653f
1.2      b729980  b104ff4117a31780f399f54686ca50f7acda934a776d7b8fff0538d4e83e077b
1.3      81bb974  b60a20c62dadae42ae7e7eb14f675521ff2d84cd60bdde17eb619c326bf80527
======== ======== ================================================================

The LEF of all four is ``1e66a2e2...2e2505`` (``runs/release_hand-off.sha256``). The 1.2 figures are from this
run's rebuild of release 1.2, whose GDS equals its own release run's.

Not run in this release run
---------------------------

The DRC draws over the change ran on the working build (``runs/eco_refused.rst``), on the same GDS. CI ran on a
clean clone afterwards (README).
