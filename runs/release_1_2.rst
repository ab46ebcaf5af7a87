Release 1.2
===========

Release 1.2 is commit b729980. It was cloned into an empty folder, with ``build/`` empty, and ``make signoff
SIGNOFF_FLAGS=--release`` ran on it: both levels from synthesis to GDS on 8 threads, with the spare clusters and
decap, the sign-off command at kv_core and at the top on 10 cores each with the release bars, the checks of ours
on the final netlists, flat timing, the hand-off set and the check of the top's LEF against release 1.1's. It
took 1,979 s, and every step passed (``RELEASE EXIT 0``). The machine was shared with DRC draws on up to 12
cores throughout. The layouts came out bit for bit as the working build's of commit 23cc1fe, on which the DRC
draws below and ``runs/signoff.csv`` were made (GDS and DEF of both levels compared by SHA-256).

The same run on commit 2500c38 had passed as well (1,933 s, the same verdicts and figures), but CI on it failed:
the equivalence check's pulse proof stopped on the spare flops' tied scan inputs and then rejected the spare
clock gates' tied enables. Commit b729980 leaves the idle spares out of that proof's copy and changes nothing
that the layout or sign-off reads.

Sign-off
--------

::

    SIGNOFF PASS kv_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: bench_vector_cycles=32 synth_cells=21626 die_area_um2=16282 core_area_um2=16003 cell_area_um2=4139 wire_length_um=2.5975e+05 power_mw=46.566 period_ns=0.909 setup_slack_ns=0.014179 hold_slack_ns=0.007395 timed_endpoints=26628 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS calypso_kvc: 32 passed; not applicable: frozen, antenna
    figures: bench_vector_cycles=32 synth_cells=11534 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2568.3 wire_length_um=2.0834e+05 power_mw=87.977 period_ns=0.909 setup_slack_ns=0.037809 hold_slack_ns=0.005904 timed_endpoints=20696 exceptions=12 excepted_endpoints=1192 max_delays_ns=0.909
    PASS  faults       20 of 20 items passed, 162 s
    PASS  record       16 of 16 items passed, 0 s

The top's IR items read VDD 1.29%, VDD_KV 0.81% and VSS 0.88% (limit 1.9%), and ``kv_core``'s VDD 0.42% and VSS
0.44% (limit 0.5%). The faults are the five surviving mutants, each caught by its unit test (``runs/mutants.rst``), and a bad
input for each check of ours (``runs/checks.rst``, Faults planted by sign-off), the top's pins moved against
release 1.1's LEF among them.

Checks of ours
--------------

::

    check-xprop: PASS
    check-scan: PASS (39 chains, longest 456)
    check-powerdown: PASS (+test=power +seed=5, 137 s)
    check-powerdown: PASS (+test=power +seed=11, 95 s)
    check-powerdown: PASS (+test=power +seed=17, 74 s)
    check-slvt: PASS (SLVT 6.2% of 46005 instances, limit 25%)
    spares kv_core: 27 clusters, 594 cells, 2.33% of 25517 placed instances; worst register u_compress.u_quantizer.align_fraction\[12\]$_DFF_P_, 22.0 um from spare_packer_1
    spares calypso_kvc: 23 clusters, 506 cells, 2.47% of 20488 placed instances; worst register u_paging.u_table.valid_bits\[177\]$_SDFFE_PP0P_, 20.5 um from spare_paging_4
    unit-tests: 0 of 10 failed
    flat func SS: setup 15.0 ps, hold 18.1 ps
    flat func FF: setup 193.8 ps, hold 3.5 ps
    flat shift SS: setup 110.1 ps, hold 21.0 ps
    flat shift FF: setup 526.1 ps, hold 5.6 ps
    flat func SS clk: 8582 registers, flat mean 243.7 ps, top 2732 at 245.5 ps, u_core 5850 at 242.8 ps, u_core - top -2.7 ps
    flat func SS budgets: kv_core mean clock arrival 242.8 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    check-lef-1.1: PASS, the LEF equals release 1.1's

kvoff gave the same slacks as func. ``make hold-classes`` counted 1,410 hold buffers in ``kv_core`` and 1,181 at
the top.

Hand-off set
------------

``make handoff`` wrote 18 views and the manifest to ``build/handoff/``: calypso_kvc.gds, calypso_kvc.lef,
calypso_kvc.v, kv_core.v, calypso_kvc.upf, calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib, calypso_kvc_{ss,tt,ff}.spef,
kv_core.spef, calypso_kvc_{func,kvoff,shift}.sdc and MANIFEST.csv. The SPEF files are sign-off's own extraction
of this run. The hand-off GDS of each release:

======== ======== ================================================================
release  commit   SHA-256 of calypso_kvc.gds
======== ======== ================================================================
1.0      4606fe7  10ca1a0a79e561ed4de528ed157861208314a049dfd9cb293538649fe0eaed76
1.1      5cbf419  3296fac52b40787c134157365e48068ed06d4888e2180482d72b743f0ec9653f
1.2      b729980  b104ff4117a31780f399f54686ca50f7acda934a776d7b8fff0538d4e83e077b
======== ======== ================================================================

The LEF of all three is ``1e66a2e2...2e2505`` (``runs/release_hand-off.sha256``). The 1.0 and 1.1 figures are
from a rebuild of commit 5cbf419, which rebuilt release 1.0 bit for bit.

DRC over the whole die
----------------------

Sign-off's deck checks a fifth of a die's 10 um windows in a run (36 of ``kv_core``'s 176, 60 of the top's
300). Further draws ran on the final layouts (commit 23cc1fe, the same GDS as the release run: ``kv_core``
``9851ce5f...``, top ``b104ff41...``), each ``signoff run --only drc --seed N -j 3`` with its own ``--out``, side
by side. The GDS hashes were checked before every draw. Each draw's windows were taken from the window clips it
wrote (``scripts/drc_windows.py``). Times are the drc check's own, on a shared machine. Every draw passed with 0
violations.

=========== ==== ======= ======= ========== ======= === ==========
level       seed seconds verdict violations windows new cumulative
=========== ==== ======= ======= ========== ======= === ==========
kv_core     1    317     pass    0          36      36  36 of 176
kv_core     2    342     pass    0          36      26  62 of 176
kv_core     3    467     pass    0          36      15  77 of 176
kv_core     4    449     pass    0          36      13  90 of 176
kv_core     5    472     pass    0          36      8   98 of 176
kv_core     6    515     pass    0          36      7   105 of 176
kv_core     7    370     pass    0          36      3   108 of 176
kv_core     8    380     pass    0          36      2   110 of 176
kv_core     9    426     pass    0          36      0   110 of 176
kv_core     10   422     pass    0          36      1   111 of 176
kv_core     11   336     pass    0          36      2   113 of 176
kv_core     12   371     pass    0          36      1   114 of 176
kv_core     13   384     pass    0          36      3   117 of 176
kv_core     14   428     pass    0          36      0   117 of 176
kv_core     15   482     pass    0          36      1   118 of 176
kv_core     16   519     pass    0          36      0   118 of 176
calypso_kvc 1    655     pass    0          60      60  60 of 300
calypso_kvc 2    661     pass    0          60      18  78 of 300
calypso_kvc 3    879     pass    0          60      16  94 of 300
calypso_kvc 4    910     pass    0          60      6   100 of 300
calypso_kvc 5    752     pass    0          60      9   109 of 300
calypso_kvc 6    758     pass    0          60      7   116 of 300
calypso_kvc 7    679     pass    0          60      7   123 of 300
calypso_kvc 8    713     pass    0          60      6   129 of 300
calypso_kvc 9    698     pass    0          60      7   136 of 300
calypso_kvc 10   693     pass    0          60      6   142 of 300
calypso_kvc 11   811     pass    0          60      4   146 of 300
calypso_kvc 12   822     pass    0          60      8   154 of 300
=========== ==== ======= ======= ========== ======= === ==========

The draws were stopped for time, not because coverage had stopped growing: the last six ``kv_core`` draws still
added 0 to 3 windows each and every top draw 4 to 8. 118 of ``kv_core``'s windows and 154 of the top's were drawn
at least once, so 58 and 146 were never drawn by the deck. In ``kv_core``, 57 of the 58 lie more than half over a
memory (the four page RAMs at the west and east edges and the two outlier RAMs in the south middle). At the top,
114 lie wholly over ``kv_core`` and 19 partly, 11 over or beside the paging memories of the east column, and two
on the south edge. The draws rarely pick windows with little signal routing: in 12 top draws, 36 of the 150
windows wholly over ``kv_core`` were drawn. The memories are empty cells in the GDS, so a check of those windows
sees only the wires and straps over them.

A stand-in of our own covered the windows that no draw reached: ``scripts/drc_standin.py`` (commit 202e399, since
taken out of the tree, because it repeats a check that sign-off makes) ran the ASAP7
platform's DRC deck on flat clips of exactly those windows (every shape within 1 um of the window, and tap cells
within 31 um for the latch-up rule) and judges the markers that touch the window. Like sign-off's draws, it
counts and does not judge the 14 rules that the kit's own cells and vias break in every passing draw (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3 to S.5, M5.S.5, V0.S.1 and V2.M3 to V7.M8.AUX.2). On a window that a
draw had checked (``kv_core`` (7,5), seed 2) it counted the same 738 stock markers as the draw's report.

=========== ======= ======= ========== ===============
level       windows verdict violations stock markers
=========== ======= ======= ========== ===============
kv_core     58      pass    0          32,806
calypso_kvc 146     pass    0          197,512
=========== ======= ======= ========== ===============

The stand-in failed, as it should, on a GDS with a planted 10 nm M2 wire (``M2.W.1``, exit 1) and on a report of
a deck run cut short (exit 1). So every window of both dies was checked at least once, 272 by sign-off's deck and
204 by the stand-in. Not checked: the inside of the memories, which have no layout, and the memories' LEF pins,
which sign-off adds to its clips and the stand-in leaves out.

Not run in this release run
---------------------------

CI (``.ci/run``), which ran on a clean clone of commit c79004c (the release commit and a tools README change)
with an empty HOME: ``1 passed, 0 failed`` in 454 s, beside DRC draws. Also not run: the Murphi models (``make
model``).
