Release 1.4
===========

Release 1.4 is commit d6d637f. It was cloned into an empty folder, with ``build/`` empty, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it on 8 layout threads and 12 sign-off cores. It built both levels to GDS, signed
off ``kv_core`` and then the top with the release bars, ran the checks of ours on the final netlists beside the
top's sign-off, then flat timing, the hand-off set and the LEF check. It took 1,857 s, and every step passed
(``RELEASE EXIT 0``). Both GDS came out equal, byte for byte, to those of the work tree's build on which the
record run and the DRC draws below ran (``kv_core`` ``e2ec7b9a...``, top ``5821eadd...``).

The clone stood outside the project's folder, where sign-off finds no copy of the locked limits to compare, so
``lock`` was not applicable in this run; in the working tree the same configurations pass it (3 of 3).

Sign-off of kv_core
-------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 14 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  macros       11 of 11 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  parasitics   3 of 3 items passed, 71 s
    PASS  electrical   13 of 13 items passed, 72 s
    PASS  corners      11 of 11 items passed, 72 s
    PASS  slack        36 of 36 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 102 s
    PASS  routing      5 of 5 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 403 s
    PASS  clocks       10 of 10 items passed, 403 s
    PASS  constrained  19 of 19 items passed, 403 s
    PASS  bench        15 of 15 items passed, 404 s
    PASS  sdc          20 of 20 items passed, 404 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  power        3 of 3 items passed, 451 s
    PASS  drc          3 of 3 items passed, 452 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  mutants      2 of 2 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 574 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kv_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_vector_cycles=32 synth_cells=22246 die_area_um2=16282 core_area_um2=16003 cell_area_um2=4141.1 wire_length_um=2.5723e+05 power_mw=30.57 period_ns=0.909 setup_slack_ns=0.026761 hold_slack_ns=0.006227 timed_endpoints=26664 exceptions=2 excepted_endpoints=0 logic_power_mw=8.8966

Sign-off of the top
-------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         9 of 9 items passed, 42 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   19 of 19 items passed, 60 s
    PASS  slack        54 of 54 items passed, 63 s
    PASS  crossings    8 of 8 items passed, 77 s
    PASS  corners      14 of 14 items passed, 77 s
    PASS  macros       11 of 11 items passed, 80 s
    PASS  clocks       24 of 24 items passed, 175 s
    PASS  constrained  26 of 26 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 176 s
    PASS  sdc          30 of 30 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  rtl          6 of 6 items passed, 290 s
    PASS  routing      5 of 5 items passed, 323 s
    PASS  coverage     3 of 3 items passed, 353 s
    PASS  bench        16 of 16 items passed, 388 s
    PASS  power        4 of 4 items passed, 402 s
    PASS  ir           3 of 3 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 482 s
    PASS  drc          3 of 3 items passed, 495 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       22 of 22 items passed, 136 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calypso_kvc: 31 passed; not applicable: lock, frozen, antenna
    figures: bench_vector_cycles=32 synth_cells=8590 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2292.7 wire_length_um=1.9713e+05 power_mw=52.487 period_ns=0.909 setup_slack_ns=0.033336 hold_slack_ns=0.009009 timed_endpoints=20834 exceptions=12 excepted_endpoints=1198 max_delays_ns=0.909 logic_power_mw=8.8913

The goals of both configurations held: ``kv_core`` at most 40.0 mW with at most 9.3 mW of logic, setup at least
10 ps and hold at least 5 ps; the top at most 70.0 mW with at most 10.0 mW of logic and the same margins.

Checks of ours on the final netlists
------------------------------------

::

    check-xprop: PASS
    check-scan: PASS (39 chains, longest 456)
    check-powerdown: PASS (+test=power +seed=5, 86 s)
    check-powerdown: PASS (+test=power +seed=11, 70 s)
    check-powerdown: PASS (+test=power +seed=17, 61 s)
    check-powerdown: 0 of 3 seeds failed
    check-gating: PASS (+test=workload +seed=1, 1 s, 12 gated memories clocked only on an access, 127 gates in the table)
    check-slvt: PASS (SLVT 2.0% of 42666 instances, limit 25%)
    hold-classes: PASS (1281 hold cells in both levels, budget 2500)
    check-spares kv_core: PASS
    check-spares calypso_kvc: PASS
    unit-tests: 0 of 18 failed

Flat timing of both levels
--------------------------

::

    flat func SS: setup 26.8 ps, hold 27.5 ps
    flat func SS budgets: kv_core mean clock arrival 265.2 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat func FF: setup 187.8 ps, hold 6.2 ps
    flat func FF budgets: kv_core mean clock arrival 151.3 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat kvoff SS: setup 26.8 ps, hold 27.5 ps
    flat kvoff FF: setup 197.2 ps, hold 6.2 ps
    flat shift SS: setup 107.8 ps, hold 27.5 ps
    flat shift FF: setup 524.1 ps, hold 6.2 ps

Hand-off set
------------

::

    manifest: 18 files in build/handoff/MANIFEST.csv
    check-lef-1.1: PASS, the LEF equals release 1.1's

    file,sha256
    calypso_kvc.gds,5821eaddf34f162d885ca2246cb93fc249cd0eb155b68e363b687b523f641692
    calypso_kvc.lef,1e66a2e20f157e9d1b481ead51de436514d8ee3c4a6dd42dda82b124e13e2505
    calypso_kvc.v,f876b288eea8219ec24a2c012c8d18ebafac85d12d65d1e46da4e771d8b65b1a
    kv_core.v,7cb032506141f15c7ad5314bf82c3efbec2d38718ecb415955a1a0822b972085
    calypso_kvc.upf,1f7de604d83ee51eea8fe869b339c80d02794f96f40774ba339fa800c575533a
    calypso_kvc_func_ss.lib,51a123efc8c88f34aaa70997fcdb4577fb7488d391722f6a1617900b77df7ff1
    calypso_kvc_func_tt.lib,efb3d626709c31ba47241494b13692131668ac5e8909c7268481f810137eb507
    calypso_kvc_func_ff.lib,07d6ad7465f3d6e184834587405fbc050efd2160dbad4a4e393fcb5071656dfb
    calypso_kvc_kvoff_ss.lib,40b67c50275f2a2ec020c7cf52484b4a86ee55e4a9958b4f5724580a043e608b
    calypso_kvc_kvoff_tt.lib,c5b58f2f74090a18cfa6cf60b6c4c1ae4d7375a955b305f95ca5259d067c7864
    calypso_kvc_kvoff_ff.lib,5dab12e0f42a3996ee803e43bf80819a07783a19c1bbfb2d1ff18237985f90a6
    calypso_kvc_ss.spef,f6fc47cec04e4f2fc8342af1c181b653f95eb161adea689931b7a1fe550db4d0
    calypso_kvc_tt.spef,f6fc47cec04e4f2fc8342af1c181b653f95eb161adea689931b7a1fe550db4d0
    calypso_kvc_ff.spef,f6fc47cec04e4f2fc8342af1c181b653f95eb161adea689931b7a1fe550db4d0
    kv_core.spef,55902579e60dc32f8125f0c9ce0e1e264e76803eb195ff5221de590ba9b49dfe
    calypso_kvc_func.sdc,f7adb93cc4483e7498f4210efc78ee0eeea4400c848a69144ff382c609e31fcd
    calypso_kvc_kvoff.sdc,3d3b71d47fbc7b736ae7d6f0c719521c991c594efa8c36f820ca1a03652d726f
    calypso_kvc_shift.sdc,851310931c17d1ad0a9b2617191a3ac32d7f3e7557e1ac7b08d9ab25fdf52cc0

DRC draws
---------

Besides the release run's own ``drc`` check, four draws a level ran on the work tree's final layouts, whose GDS
equal the release run's (``kv_core`` ``e2ec7b9a...``, top ``5821eadd...``, checked before the draws), each
``signoff run --only drc --seed N -j 2`` (``-j 3`` for seed 4) with its own ``--out``, side by side with the
release run and CI. The windows of each draw come from the clips it wrote (``scripts/drc_windows.py``). Times are
the drc check's own, on a shared machine. Every draw passed with 0 violations; the stock markers that the kit's
own cells and vias raise in every draw were counted, not judged.

::

    kv1: 36 windows, 36 new, 36 of 176 covered (20.5%); drc pass, 0 violations (26344 stock markers not judged), 464 s
    kv2: 36 windows, 27 new, 63 of 176 covered (35.8%); drc pass, 0 violations (26814 stock markers not judged), 529 s
    kv3: 36 windows, 16 new, 79 of 176 covered (44.9%); drc pass, 0 violations (26516 stock markers not judged), 518 s
    kv4: 36 windows, 11 new, 90 of 176 covered (51.1%); drc pass, 0 violations (27065 stock markers not judged), 319 s
    top1: 60 windows, 60 new, 60 of 300 covered (20.0%); drc pass, 0 violations (70838 stock markers not judged), 879 s
    top2: 60 windows, 23 new, 83 of 300 covered (27.7%); drc pass, 0 violations (69869 stock markers not judged), 847 s
    top3: 60 windows, 17 new, 100 of 300 covered (33.3%); drc pass, 0 violations (70388 stock markers not judged), 830 s
    top4: 60 windows, 7 new, 107 of 300 covered (35.7%); drc pass, 0 violations (72493 stock markers not judged), 608 s

Windows never drawn (row, counted from the south, and columns, from the west, of 10 um windows):

::

    kv_core never drawn: 86 of 176 windows
    kv_core   row 10 (y 97.20 to 106.92 um): columns 0-3, 6, 12-15
    kv_core   row 9 (y 87.48 to 97.20 um): columns 0-2, 5, 9-11, 13-15
    kv_core   row 8 (y 77.76 to 87.48 um): columns 0-3, 7, 10-11, 13-14
    kv_core   row 7 (y 68.04 to 77.76 um): columns 0-2, 8, 11-15
    kv_core   row 6 (y 58.32 to 68.04 um): columns 0-3, 6, 10, 13-15
    kv_core   row 5 (y 48.60 to 58.32 um): columns 0-2, 13-15
    kv_core   row 4 (y 38.88 to 48.60 um): columns 0-1, 13-15
    kv_core   row 3 (y 29.16 to 38.88 um): columns 0-2, 5-6, 9, 13-15
    kv_core   row 2 (y 19.44 to 29.16 um): columns 0-2, 6, 9-10, 13-15
    kv_core   row 1 (y 9.72 to 19.44 um): columns 1-2, 6, 9-10, 13-15
    kv_core   row 0 (y 0.00 to 9.72 um): columns 0-1, 13
    top never drawn: 193 of 300 windows
    top   row 14 (y 138.10 to 147.96 um): columns 0-4, 7, 9-18
    top   row 13 (y 128.23 to 138.10 um): columns 1-7, 9-14, 16-17, 19
    top   row 12 (y 118.37 to 128.23 um): columns 1, 3-18
    top   row 11 (y 108.50 to 118.37 um): columns 0-12, 15-17, 19
    top   row 10 (y 98.64 to 108.50 um): columns 0-15, 19
    top   row 9 (y 88.78 to 98.64 um): columns 0-16, 19
    top   row 8 (y 78.91 to 88.78 um): columns 0-17, 19
    top   row 7 (y 69.05 to 78.91 um): columns 0-2, 4-17, 19
    top   row 6 (y 59.18 to 69.05 um): columns 0-15, 19
    top   row 5 (y 49.32 to 59.18 um): columns 1-2, 4, 6-9, 11-15, 19
    top   row 4 (y 39.46 to 49.32 um): columns 0-13, 15
    top   row 3 (y 29.59 to 39.46 um): columns 2-3, 5, 18-19
    top   row 2 (y 19.73 to 29.59 um): columns 1
    top   row 1 (y 9.86 to 19.73 um): columns 12
    top   row 0 (y 0.00 to 9.86 um): columns 1, 4, 18

The draws were stopped for time with coverage still growing (the fourth added 11 windows in ``kv_core`` and 7 at
the top), so 86 of ``kv_core``'s 176 windows and 193 of the top's 300 were never drawn by the deck. Release 1.2's
stand-in for undrawn windows was not run on these layouts.
