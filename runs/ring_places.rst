Stage rows by ring place, and the idle close of a waiting vector
================================================================

Release 1.6's first repair (commit b19fe4d) left two faults, both mended in one change of the RTL (commit
e095426), which was laid out again at both levels and signed off at the four configurations.

A 16-token page followed by one-token pages
-------------------------------------------

The locked bench's decode run now also streams, round after round, each kind's 16-token page followed at once by
one-token pages of its other seven heads. On commit b19fe4d it measured 34.174 cycles a vector there
(``FIGURE vector_cycles 35``). Egress drains pages in close order, and the long page's 32 residue beats and 64
outlier entry reads take about 100 cycles, so the one-token pages behind it waited that long. Each kind had four
page slots, counted from the opening vector to the page's last W beat, and the fifth page of a kind waited for
the long page's slot about 50 cycles a round. Freeing a slot when its outlier burst starts had given 33.1 on a
copy, since the next one-token page still waited behind the outlier burst.

The slots went instead. A page is a run of consecutive places of its kind's ring of 32, so its residue rows can
follow the ring as its outlier entries already did: place *r* takes rows {r[4:1], half} of stage page r[0]. A
page then needs only a place in egress's eight-entry queue, which it leaves when its outlier burst starts, and
ingress admits a vector that opens a page while fewer than eight pages of both kinds are counted. The 32 ring
tokens a kind stay the other bound.

A page split ahead of a waiting vector
--------------------------------------

A vector that extends its page waits at beat 0 while its kind has 32 ring tokens in use, which happens with the
fabric stalled. Its kind's idle timer ran on during the wait, and the close marker went out ahead of it, so a
page of 12 tokens left as 8 and 4 though the port saw no gap. A vector that waits at its first beat now holds its
kind's timer as its beats do, and a gap at the port still closes the page after IDLE + 2 cycles.

========================================== ================== ==================
test                                       commit b19fe4d     commit e095426
========================================== ================== ==================
bench ``decode``, keys then values         32.000             32.000
bench ``decode``, 16-token page first      34.174 (fails)     32.000
bench ``workload``                         32.000             32.000
unit ``kv-core-rate``, mixed order         34.037 (fails)     32.000
unit ``kv-core-rate``, random orders       32.311 worst       32.000
unit ``ingress-ring-wait``                 37 errors          pass
========================================== ================== ==================

The bench figures are cycles a vector from ``tests/run_bench.sh``, at seed 2 on the RTL of commit b19fe4d and at
seeds 2 and 9 (equal at both) on commit e095426, where all 14 runs passed. ``kv-core-rate`` drives kv_core alone at full rate with an ideal fabric and a paging
stub that answers in 3 cycles, over the mixed order, decode, prefill and six random orders of kinds, heads and page
lengths, and checks every page's bursts. The design review's tightest order, a 15-token or 14-token page of each
kind interleaved and then one-token pages of alternating kinds, was added after the sign-off run (commit
0b74bd3): 32.000 cycles a vector at a peak of 7 pages, and it first misses the rate with lookups of 34 cycles. The five unit benches of ingress, the packer and egress were brought to
the ring addressing and the shared page limit, and each changed check was seen to fail on a faulty copy of the
RTL (rows swapped, the wrong stage page, the free at the last W beat, a page limit of 4 or 9 and others). Unit
tests: 0 of 21 failed.

Layout
------

Both levels were synthesized and laid out again from scratch with 8 layout threads. kv_core synthesizes to 23,381
cells with 6,110 registers. The first layout missed kv_core's layout timing by 15.2 ps at 833 ps, on paths from
``m_axi_wready`` through egress's room for a beat to the stage pages' clock gates and the last-beat flags:

::

   Startpoint: m_axi_wready (input port clocked by clk)
   Endpoint: u_egress.flag_last[0]$_SDFF_PP0_
    491.00  694.79 v input external delay
   ...
   -15.18   slack (VIOLATED)
   Endpoint: g_stage[1].u_page.u_gate.u_icg   -13.46   slack (VIOLATED)

Egress already formed its staged-beat count for a W beat sent and for none, with ``m_axi_wready`` picking last.
The read enables, the held-beat count and the last-beat flags are now formed the same way, and the second layout
met at +7.3 ps (``g_stage[1].u_page.u_gate.u_icg``). kv_core's logic power at 1.1 GHz, probed by sign-off's power
check on that layout, was 9.294 mW against the goal of 9.3 mW (9.32 on the layout of commit 1fb637e).

Flat timing of the two layouts on their own extraction, func mode: setup +69.3 ps at 909 ps and +28.6 ps at
833 ps (SS), hold +8.9 ps (FF), kv_core's registers 4.9 ps after the top's. kv_core's sign-off budgets at both
grades were derived again from this run (commit 0ddba8e); its layout budgets stay those of release 1.5.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in the work tree on commit 0ddba8e (12 sign-off cores). It
rebuilt nothing of the layouts above but the GDS merge. The records of all four configurations were written again
by ``--record`` (``runs/signoff.csv``), since kv_core's figures moved with the change and the top's with its new
layout, so the record check was not compared in this run.

::

   SIGNOFF PASS kv_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS kv_core_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS calypso_kvc: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF PASS calypso_kvc_1g2: 31 passed; not applicable: frozen, antenna, record

========================== ============== ============== ============== ==============
figure                     kv_core        kv_core_1g2    calypso_kvc    calypso_kvc_1g2
========================== ============== ============== ============== ==============
setup (ps)                 +51.7          +12.7          +71.6          +34.5
hold (ps)                  +7.2           +7.2           +8.6           +8.6
power (mW)                 30.97          33.69          52.99          57.75
logic power (mW)           9.294          9.944          9.000          9.820
IR drop, worst rail        0.23%          0.25%          0.80%          0.88%
planted faults             --             --             23 of 23       6 of 6
========================== ============== ============== ============== ==============

kv_core's logic power at 1.1 GHz is 9.294 mW against its goal of 9.3 mW (9.320 on commit 273ce9a's build), and
the top's ``levels`` check passes with it. The margin is 6 uW, which the removed slot fields and the layout gave; no
power recovery was run. Our checks on the final netlists passed: xprop, scan (39 chains, longest 456; kv_core 31
chains of 191 and one of 189), power-down at seeds 5, 11 and 17, gating (12 memories, 135 gates), SLVT 1.2% of
43,728 instances, 1,212 hold cells, spares (kv_core 29 clusters, worst register 21.8 um; top 21, 19.8 um), 0 of
21 unit tests failed, and the top's LEF equals release 1.1's. Flat timing on sign-off's runs passed in every mode at
SS and FF: at 1.1 GHz setup +68.1 ps (func SS) and hold +7.1 ps (func FF), at 1.2 GHz +29.1 and +7.1 ps, with 0
ports beyond kv_core's budgets of either grade and the port registers within 20.3 ps of the flat mean. The
hand-off set (21 files) was written. No DRC draw beyond sign-off's own was made, and no release run from a clean
checkout.
