Decode at full rate and the idle close inside a vector
======================================================

Two faults of release 1.5's RTL, mended in one change (commit b19fe4d) and laid out once at both levels.

Decode with one kind's vectors back to back
-------------------------------------------

The locked bench's decode run streams 128 one-token pages at full rate, the keys of heads 0 to 7 and then their
values at each of eight positions. On release 1.5's RTL it took 48.6 cycles a vector over vectors 16 to 112, against
the specification's 32. Ingress admitted a vector that opens a page only while its kind had fewer than two stage
pages in use, counted from the opening vector until egress had sent the page's last W beat. A one-token page
closes only when the next vector of its kind reaches the packer, about 60 cycles after its own first beat, and
with the lookup and its three W beats it stayed in use about 100 cycles (one opened at cycle 1614 of a run was freed
at 1715). Two pages a kind therefore gave one vector about every 50 cycles in a run of one kind. Alternating keys
and values, and prefill, never met the limit.

The memories are fixed, so the repair uses what they leave. A page needs 32 of a stage page's 64 rows, so each
stage page now holds two page slots, and a kind has four. The outlier list became a ring of 32 token places that
every vector takes in turn, since a page's entries at {page, k, g} would collide between pages at the same
position. Ingress admits a vector while its kind has fewer than 32 ring tokens in use, and one that opens a page
while its kind also has fewer than four pages. A token leaves the ring when egress has read its last outlier
entry. A page can now fill in one half of a stage page while an older page drains from the other, so the packer's
row write wins the single port and egress takes its residue read in the next free cycle, as the outlier lists
already did. Up to eight pages can be in use, and egress's page queue grew from four entries to eight.

================================ ================== ==================
locked bench, RTL                release 1.5        commit b19fe4d
================================ ================== ==================
decode, keys then values         48.625 (fails)     32.000
prefill workload                 32.000             32.000
================================ ================== ==================

The figures are cycles a vector, decode over vectors 16 to 112 at seeds 2 and 9 (equal at both), the workload over
vectors 64 to 448 at seed 1, from ``tests/run_bench.sh`` on each RTL with the locked bench. On commit b19fe4d all
14 runs passed; on release 1.5's RTL only these three were run. Each unit bench of ingress, the packer and egress was brought to the new structure, and 14 mutants of the
changed RTL (a fifth page, a 33rd token, a ring that does not move, a four-entry queue, a read that ignores the
row write and others) each failed one of them.

A pause inside a vector
-----------------------

Ingress cleared a kind's idle hit through ``kind_seen``, a register of ``pop``, so the hit fell two cycles after
the beat that cleared it. A hit raised during a pause before beat 31 was still high in the boundary cycle after
beat 31, where the close marker is decided, and the page closed after that vector. The timer and its hit now also
restart in the cycle the kind's beat leaves the skid buffer. The new unit test ``ingress-idle`` failed 22 checks on
release 1.5's ingress (pauses after beat 30 at IDLE 1, 3, 10 and 71) and passes now. The close between vectors did
not move: at the port a page closes once IDLE + 2 or more cycles without a beat of its kind lie between its last
beat and the next, on both RTLs.

Layout
------

Both levels were synthesized and laid out again from scratch with 8 layout threads. kv_core synthesizes to 23,473
cells with 6,144 registers, and its placed area is 11,349 um2 (11,193 in release 1.5). The first layout (commit
b19fe4d's flow) met both levels' layout timing, but flat timing at 1.2 GHz on the layout's extraction gave +6.1 ps,
on ``desc_ready`` into paging's descriptor queue. kv_core's registers lay 21.4 ps after the top's at SS: the top
aims kv_core's clock gate 5 ps after the registers' mean by moving it to a tree net, and the move landed the pin
11.5 ps past its target, since it does not see the new wire to the gate. The flat mean, from which the inputs
count, moved later with it. The aim is now 5 ps before the mean (``flow/cts.tcl``), and the second layout put
kv_core 2.2 ps after the top.

================================ ================== ==================
flat, func, layout extraction    first layout       second layout
================================ ================== ==================
setup at 833 ps (SS)             +6.1               +25.0
setup at 909 ps (SS)             --                 +66.7
hold (FF)                        --                 +8.8
kv_core after the top (SS)       +21.4              +2.2
port registers from flat mean    32.8               19.9
================================ ================== ==================

kv_core's sign-off budgets at both grades were derived again from the second layout's flat run (commit 1fb637e),
since every port's arrival moved; its layout budgets stay those of release 1.5.

Sign-off
--------

``make signoff`` ran in the work tree on the build of commit 273ce9a (12 sign-off cores, the kv_core pair and then
the top pair side by side). Every check of the four configurations passed but these:

.. code-block:: text

   SIGNOFF FAIL kv_core (not signed off): 27 passed; failed: goals, record
           fail logic_power_mw: 9.3199 (at most 9.3)
   SIGNOFF FAIL kv_core_1g2 (not signed off): 28 passed; failed: record
   SIGNOFF FAIL calypso_kvc (not signed off): 31 passed; failed: levels
   SIGNOFF FAIL calypso_kvc_1g2 (not signed off): 31 passed; failed: levels

Both kv_core records failed because the repair moved their figures past 2% (synthesized cells 22,415 to 23,467,
cell area 4,198 to 4,354 um2, timed endpoints 26,664 to 27,858, wire 258,775 to 272,042 um). They were renewed by
``signoff run --record`` with ``--only`` on the checks that carry those figures (design, placement, routing, slack,
power, size, constrained and goals), so the run's figures are in ``runs/signoff.csv``; the top's records passed.
The top's ``levels`` check fails while kv_core's own run fails. kv_core's logic power at 1.1 GHz is 9.32 mW against
its goal of 9.3 mW (9.06 in release 1.5), and stays open.

========================== ============== ============== ============== ==============
figure                     kv_core        kv_core_1g2    calypso_kvc    calypso_kvc_1g2
========================== ============== ============== ============== ==============
setup (ps)                 +53.0          +14.0          +65.9          +30.9
hold (ps)                  +7.5           +7.5           +8.3           +8.3
power (mW)                 30.99          33.71          53.10          57.86
logic power (mW)           9.32           9.97           9.08           9.91
IR drop, worst rail        0.24%          0.26%          0.84%          0.92%
planted faults             --             --             23 of 23       6 of 6
========================== ============== ============== ============== ==============

Our checks on the final netlists passed: xprop, scan (39 chains, longest 456), power-down at seeds 5, 11 and 17,
gating (12 memories, 135 gates), SLVT 1.9%, 1,266 hold cells, spares at both levels, 0 of 19 unit tests failed,
and the top's LEF equals release 1.1's. Flat timing on sign-off's runs passed in every mode at SS and FF: at 1.1 GHz
setup +69.8 ps (func SS) and hold +7.3 ps (shift FF), at 1.2 GHz +30.8 and +7.3 ps, with 0 ports beyond kv_core's
budgets of either grade and the port registers within 20.3 ps of the flat mean. The hand-off set (21 files) was
written. No DRC draw beyond sign-off's own was made.

Power recovery was tried once on a copy of kv_core's ECO stage (``repair_timing -recover_power 50`` before the setup
repair): it changed no cell, and was left.
