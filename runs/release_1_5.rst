Release 1.5
===========

Release 1.5 is to be commit eef8523 with the one-line configuration fix of commit f3c2fcf. Commit eef8523 was cloned
into an empty folder, with ``build/`` empty, and ``make signoff SIGNOFF_FLAGS=--release`` ran on it on 8 layout
threads and 12 sign-off cores (6 a configuration, two at a time). It built both levels to GDS, signed off
``kv_core`` and ``kv_core_1g2``, then ``calypso_kvc`` and ``calypso_kvc_1g2``, with the release bars, ran the checks
of ours on the final netlists beside the top's runs, then flat timing at both grades, the hand-off set and the LEF
check. It took 3,834 s and ended with exit 2: three configurations passed, and ``calypso_kvc`` failed only its
record, since it counted kv_core with the 1.2 GHz run's power (55.428 mW against the recorded 52.735 mW; the
difference, 2.693 mW, is kv_core's 33.424 against 30.730 mW). The top's configuration did not name which of the
two kv_core runs it counts. Commit f3c2fcf names kv_core's 1.1 GHz run, and ``signoff run signoff/calypso_kvc.toml
--release`` ran again on that commit in the same clone and build (section Top at 1.1 GHz again). Every other step
passed. Both GDS came out equal, byte for byte, to those of the work tree's build on which the record run and the
DRC draws below ran (``kv_core`` ``ace44acd...``, top ``191b6831...``).

The clone stood outside the project's folder, where sign-off finds no copy of the locked limits to compare, so
``lock`` was not applicable in this run; in the working tree it passes (``signoff lock``: LOCK PASS).

Sign-off verdicts, figures and the record
-----------------------------------------

::

    PASS  slack        36 of 36 items passed, 126 s
    PASS  power        3 of 3 items passed, 776 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_vector_cycles=32 synth_cells=22415 die_area_um2=16282 core_area_um2=16003 cell_area_um2=4198 wire_length_um=2.5878e+05 power_mw=30.73 period_ns=0.909 setup_slack_ns=0.061119 hold_slack_ns=0.005176 timed_endpoints=26664 exceptions=2 excepted_endpoints=0 logic_power_mw=9.0581
    SIGNOFF PASS kv_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 137 s
    PASS  power        3 of 3 items passed, 989 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_vector_cycles=32 synth_cells=22415 die_area_um2=16282 core_area_um2=16003 cell_area_um2=4198 wire_length_um=2.5878e+05 power_mw=33.424 period_ns=0.833 setup_slack_ns=0.022119 hold_slack_ns=0.005176 timed_endpoints=26664 exceptions=2 excepted_endpoints=0 logic_power_mw=9.6841
    SIGNOFF PASS kv_core_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  slack        54 of 54 items passed, 335 s
    PASS  power        4 of 4 items passed, 690 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       23 of 23 items passed, 440 s
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 55.428, recorded as 52.735 (within 1.05)
    figures: bench_vector_cycles=32 synth_cells=8518 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2321.5 wire_length_um=2.0034e+05 power_mw=55.428 period_ns=0.909 setup_slack_ns=0.066764 hold_slack_ns=0.006185 timed_endpoints=20834 exceptions=12 excepted_endpoints=1198 max_delays_ns=0.909 logic_power_mw=8.9781
    SIGNOFF FAIL calypso_kvc (not signed off): 30 passed; failed: record; not applicable: lock, frozen, antenna
    PASS  slack        54 of 54 items passed, 508 s
    PASS  power        4 of 4 items passed, 773 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       6 of 6 items passed, 24 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=32 synth_cells=8518 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2321.5 wire_length_um=2.0034e+05 power_mw=57.466 period_ns=0.833 setup_slack_ns=0.024764 hold_slack_ns=0.006185 timed_endpoints=20834 exceptions=12 excepted_endpoints=1198 max_delays_ns=0.833 logic_power_mw=9.7969
    SIGNOFF PASS calypso_kvc_1g2: 31 passed; not applicable: lock, frozen, antenna

Checks of ours on the final netlists
------------------------------------

::

    check-xprop: PASS
    check-scan: PASS (39 chains, longest 456)
    check-powerdown: PASS (+test=power +seed=5, 110 s)
    check-powerdown: PASS (+test=power +seed=11, 73 s)
    check-powerdown: PASS (+test=power +seed=17, 67 s)
    check-powerdown: 0 of 3 seeds failed
    check-gating: PASS (+test=workload +seed=1, 2 s, 12 gated memories clocked only on an access, 127 gates in the table)
    check-slvt: PASS (SLVT 4.0% of 43575 instances, limit 25%)
    hold-classes: PASS (1299 hold cells in both levels, budget 2500)
    check-spares kv_core: PASS
    check-spares calypso_kvc: PASS
    unit-tests: 0 of 18 failed
    check-lef-1.1: PASS, the LEF equals release 1.1's

Flat timing of both levels, 1.1 GHz then 1.2 GHz
------------------------------------------------

::

    flat func SS: setup 64.1 ps, hold 24.1 ps
    flat func SS budgets: kv_core mean clock arrival 296.5 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat func FF: setup 207.1 ps, hold 7.8 ps
    flat func FF budgets: kv_core mean clock arrival 170.7 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat kvoff SS: setup 64.1 ps, hold 24.1 ps
    flat kvoff FF: setup 207.1 ps, hold 7.8 ps
    flat shift SS: setup 202.3 ps, hold 24.1 ps
    flat shift FF: setup 557.6 ps, hold 7.8 ps
    flat func SS: setup 22.1 ps, hold 24.1 ps
    flat func SS budgets: kv_core mean clock arrival 296.5 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat func FF: setup 168.1 ps, hold 7.8 ps
    flat func FF budgets: kv_core mean clock arrival 170.7 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat kvoff SS: setup 22.1 ps, hold 24.1 ps
    flat kvoff FF: setup 168.1 ps, hold 7.8 ps
    flat shift SS: setup 126.3 ps, hold 24.1 ps
    flat shift FF: setup 481.6 ps, hold 7.8 ps

Hand-off set
------------

::

    GDS PASS: calypso_kvc places kv_core once at 1.08,33.48, with 246 cells, 490096 instances and 310015 shapes of its own, as in build/kv_core/8_eco.gds
    manifest: 21 files in build/handoff/MANIFEST.csv
    check-lef-1.1: PASS, the LEF equals release 1.1's

    file,sha256
    calypso_kvc.gds,191b6831a16608e6cb688263ff455dfccb841ecdfed62313c23d237204443d56
    calypso_kvc.lef,1e66a2e20f157e9d1b481ead51de436514d8ee3c4a6dd42dda82b124e13e2505
    calypso_kvc.v,7422ff3df4370c7b7568cfd040629f5015b5e40f7122c9a88f1008ca14efb422
    kv_core.v,c0f8f8b410db278f7c756ce147d3dab8481a4961ff02834c69c2e6d852416c41
    calypso_kvc.upf,1f7de604d83ee51eea8fe869b339c80d02794f96f40774ba339fa800c575533a
    calypso_kvc_func_ss.lib,43d962d77762839b1f93a88931eea3c61bdca0ece84a7465c9515ee2442fdb6b
    calypso_kvc_func_tt.lib,223ee5b4c9b2f8890784617c456a562158fb950916d577e73b0b998a5cd1d87b
    calypso_kvc_func_ff.lib,3fe82fda3aaaa9bb7aa9c8ff58e5153f5ab6914d4dd9f739c392f33305216035
    calypso_kvc_kvoff_ss.lib,2db310177cf2e0f23da22bdba55dc3407b56959398aecadfc0450d11a3094607
    calypso_kvc_kvoff_tt.lib,54dfe2570816b8186a32f64c389cf9244b93c12b9015ef1440bd933c8d1383fb
    calypso_kvc_kvoff_ff.lib,55421b6d609956fbb0dacd29b5fe5545abcf7f02333b96a144d8422d6f725e89
    calypso_kvc_ss.spef,aed5e1e13565040f5fd08fd915f197abac1314aef0c4ac8dc6c4a02395c4844d
    calypso_kvc_tt.spef,aed5e1e13565040f5fd08fd915f197abac1314aef0c4ac8dc6c4a02395c4844d
    calypso_kvc_ff.spef,aed5e1e13565040f5fd08fd915f197abac1314aef0c4ac8dc6c4a02395c4844d
    kv_core.spef,cf10dfd5c98fef4250a3108814a32b5cc714dcba6e7109ed8bd228a45bbf6691
    calypso_kvc_func.sdc,c45dab0ae81c3ff9b65fd1d511f0f9f767ba9b483c549ec379ae19fb16b97421
    calypso_kvc_kvoff.sdc,6f887f8dab3ba2768f555ad5126515ec47a85b4ac536666e1c8c6f9b033d579f
    calypso_kvc_shift.sdc,898444073d7f43205dd22eff3585c1facdf53247506e3a4f4597a27fbfc63c69
    calypso_kvc_1g2_func.sdc,45f4887a935c00e918d2e13dc5d5e3d439de851206265020dbd69927fd7fe979
    calypso_kvc_1g2_kvoff.sdc,ef31d1ebfcf24f3b8feb4c9682bcf08d2876156d9c8221ca1cfe33ceca1358e5
    calypso_kvc_1g2_shift.sdc,b854a8aa0ad8a41a092ffe9668020cafa038070f41e00a522ba96e3b8368799c

DRC draws
---------

Besides the release run's own ``drc`` check at each configuration, draws ran on the work tree's final layouts,
whose GDS equal the release run's, each ``signoff run signoff/CONFIG.toml --only drc --seed N -j 2`` with its own
``--out``, four for kv_core and two for the top in time for this record, beside the release run. The windows of
each draw come from the clips it wrote (``scripts/drc_windows.py``). Every draw passed with 0 violations; the stock
markers that the kit's own cells and vias raise were counted, not judged. The top's draws with seeds 3 and 4 were
started later and are not in this record.

::

    die 152.28 x 106.92 um: 16 columns by 11 rows of 9.518 x 9.720 um, 176 windows (column,row from the lower left)
    kv1: 36 windows, 36 new, 36 of 176 covered (20.5%); drc pass, 0 violations (26411 stock markers not judged), 526 s
    kv2: 36 windows, 27 new, 63 of 176 covered (35.8%); drc pass, 0 violations (25982 stock markers not judged), 613 s
    kv3: 36 windows, 15 new, 78 of 176 covered (44.3%); drc pass, 0 violations (25992 stock markers not judged), 594 s
    kv4: 36 windows, 14 new, 92 of 176 covered (52.3%); drc pass, 0 violations (26563 stock markers not judged), 547 s
    
    draws a window was in (. never, + over 9):
     10 ....21.23114....
      9 ...11.122...1...
      8 ...1112.13111..1
      7 ...21121.21.....
      6 ....21.122.12...
      5 ...233212.11....
      4 ..11213131111...
      3 ...12..11.122...
      2 ...111.11..32...
      1 1..311.12.121...
      0 ..12441112122.21
        0123456789012345
    
    never drawn: 84 of 176 windows
      row 10 (y 97.20 to 106.92 um): columns 0-3, 6, 12-15
      row 9 (y 87.48 to 97.20 um): columns 0-2, 5, 9-11, 13-15
      row 8 (y 77.76 to 87.48 um): columns 0-2, 7, 13-14
      row 7 (y 68.04 to 77.76 um): columns 0-2, 8, 11-15
      row 6 (y 58.32 to 68.04 um): columns 0-3, 6, 10, 13-15
      row 5 (y 48.60 to 58.32 um): columns 0-2, 9, 12-15
      row 4 (y 38.88 to 48.60 um): columns 0-1, 13-15
      row 3 (y 29.16 to 38.88 um): columns 0-2, 5-6, 9, 13-15
      row 2 (y 19.44 to 29.16 um): columns 0-2, 6, 9-10, 13-15
      row 1 (y 9.72 to 19.44 um): columns 1-2, 6, 9, 13-15
      row 0 (y 0.00 to 9.72 um): columns 0-1, 13

    die 191.16 x 147.96 um: 20 columns by 15 rows of 9.558 x 9.864 um, 300 windows (column,row from the lower left)
    top1: 60 windows, 60 new, 60 of 300 covered (20.0%); drc pass, 0 violations (67778 stock markers not judged), 1050 s
    top2: 60 windows, 23 new, 83 of 300 covered (27.7%); drc pass, 0 violations (70884 stock markers not judged), 968 s
    
    draws a window was in (. never, + over 9):
     14 ........1..........1
     13 ....................
     12 ...................1
     11 ..............1...1.
     10 ....................
      9 .................11.
      8 ....................
      7 ....................
      6 ................11..
      5 1..1......1.....22..
      4 ................222.
      3 11.1.11.11211111.1..
      2 21121122222111222.12
      1 22122122222..2121..2
      0 1.21..22222111221111
        01234567890123456789
    
    never drawn: 217 of 300 windows
      row 14 (y 138.10 to 147.96 um): columns 0-7, 9-18
      row 13 (y 128.23 to 138.10 um): columns 0-19
      row 12 (y 118.37 to 128.23 um): columns 0-18
      row 11 (y 108.50 to 118.37 um): columns 0-13, 15-17, 19
      row 10 (y 98.64 to 108.50 um): columns 0-19
      row 9 (y 88.78 to 98.64 um): columns 0-16, 19
      row 8 (y 78.91 to 88.78 um): columns 0-19
      row 7 (y 69.05 to 78.91 um): columns 0-19
      row 6 (y 59.18 to 69.05 um): columns 0-15, 18-19
      row 5 (y 49.32 to 59.18 um): columns 1-2, 4-9, 11-15, 18-19
      row 4 (y 39.46 to 49.32 um): columns 0-15, 19
      row 3 (y 29.59 to 39.46 um): columns 2, 4, 7, 16, 18-19
      row 2 (y 19.73 to 29.59 um): columns 17
      row 1 (y 9.86 to 19.73 um): columns 11-12, 17-18
      row 0 (y 0.00 to 9.86 um): columns 1, 4-5

Top at 1.1 GHz again
--------------------

``signoff run signoff/calypso_kvc.toml -j 10 --release`` on commit f3c2fcf, in the clone and build of the release run:

::

    PASS  slack        54 of 54 items passed, 82 s
    PASS  power        4 of 4 items passed, 663 s
    PASS  drc          3 of 3 items passed, 696 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       23 of 23 items passed, 503 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_vector_cycles=32 synth_cells=8518 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2321.5 wire_length_um=2.0034e+05 power_mw=52.735 period_ns=0.909 setup_slack_ns=0.066764 hold_slack_ns=0.006185 timed_endpoints=20834 exceptions=12 excepted_endpoints=1198 max_delays_ns=0.909 logic_power_mw=8.9781
    SIGNOFF PASS calypso_kvc: 31 passed; not applicable: lock, frozen, antenna

The top's draws with seeds 3 and 4 finished after this record was first written; both passed with 0 violations (990 and 1,006 s); their windows were not counted.
