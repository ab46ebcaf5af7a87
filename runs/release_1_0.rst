Release 1.0
===========

Release 1.0 is commit 4606fe7. We cloned it into an empty folder, with ``build/`` empty, and ran ``make signoff
SIGNOFF_FLAGS=--release``: both levels from synthesis to GDS on 8 threads, the sign-off command at kv_core and
then at the top on 12 cores each with the release bars, the checks of ours on the final netlists while the top
signed off, flat timing, and the hand-off set. It took 45 minutes (2,725 s), and every step passed. The layouts and
the synthesized netlists are bit for bit those of the fifth runs (runs/hold_repair.rst), by the SHA-256 of each
level's ``synth.v``, ``8_eco.def`` and ``8_eco.gds``.

Sign-off
--------

::

    SIGNOFF PASS kv_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: bench_vector_cycles=32 synth_cells=21739 die_area_um2=16282 core_area_um2=16003 cell_area_um2=4086.2 wire_length_um=2.5362e+05 power_mw=46.63 period_ns=0.909 setup_slack_ns=0.01582 hold_slack_ns=0.007626 timed_endpoints=26628 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS calypso_kvc: 31 passed; not applicable: frozen, antenna, faults
    figures: bench_vector_cycles=32 synth_cells=11601 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2432.5 wire_length_um=1.9773e+05 power_mw=87.974 period_ns=0.909 setup_slack_ns=0.042726 hold_slack_ns=0.007533 timed_endpoints=20624 exceptions=12 excepted_endpoints=1120 max_delays_ns=0.909

Worst slack of each mode and corner, from the reports' figures (ps):

=========== ====== ======== ======== ======== ======== ======== ========
level       mode   SS setup SS hold  TT setup TT hold  FF setup FF hold
=========== ====== ======== ======== ======== ======== ======== ========
kv_core     func   +15.8    +17.8    +101.5   +13.3    +133.6   +7.6
kv_core     shift  +5,240.5 +17.8    +5,427.4 +13.3    +5,515.5 +7.6
calypso_kvc func   +42.7    +18.8    +152.2   +12.8    +205.3   +7.5
calypso_kvc kvoff  +42.7    +18.8    +152.2   +12.8    +205.3   +7.5
calypso_kvc shift  +117.0   +18.8    +379.1   +12.8    +524.4   +7.5
=========== ====== ======== ======== ======== ======== ======== ========

The top is timed with kv_core's Liberty views, so its figures leave out the paths inside kv_core, which the flat
run below covers. Paths through the memories rest on their typical-only views and are estimates.

Static IR drop at the workload, DRC and LVS, as the reports give them::

    kv_core      ir   drop/VDD     0.418 % (at most 0.5), 2.93 mV at g_outlier[0].u_list.u_sram.u_ram (59.68, 24.336)
    kv_core      ir   drop/VSS     0.44214 % (at most 0.5), 3.1 mV at g_outlier[1].u_list.u_sram.u_ram (92.6, 23.952)
    calypso_kvc  ir   drop/VDD     1.0689 % (at most 1.9), 7.48 mV at port_buffer_133 (58.833, 146.07)
    calypso_kvc  ir   drop/VDD_KV  0.81343 % (at most 1.9), 5.69 mV at u_core (79.22, 86.94)
    calypso_kvc  ir   drop/VSS     0.88043 % (at most 1.9), 6.16 mV at rebuffer2849 (189.783, 11.34)
    kv_core      drc  deck         ran 258 rules; 0 violations, 27047 markers in 12 rules that stock blocks break too
    calypso_kvc  drc  deck         ran 258 rules; 0 violations, 59290 markers in 14 rules that stock blocks break too
    kv_core      lvs  shorts       0 shorts; opens: 0 of 27952 nets open; ports: 0 of 591 ports lack their label
    calypso_kvc  lvs  shorts       0 shorts; opens: 0 of 20814 nets open; ports: 0 of 1686 ports lack their label

The DRC deck ran on a fifth of each die's windows (36 of 176 and 60 of 300). The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the cells' pins and extracts no device.
The memories are black boxes taken as their LEF pins. The top's power (88.0 mW) includes kv_core's run (46.6 mW).

Checks of ours
--------------

Flat timing across both levels passed in every mode and corner (``FLAT PASS`` in all six sessions). Its lines
for func, with kv_core's port budgets::

    flat func SS: setup 24.3 ps, hold 17.8 ps
    flat func SS clk: 8570 registers, flat mean 233.5 ps, top 2720 at 221.1 ps, u_core 5850 at 239.3 ps, u_core - top +18.2 ps
    flat func SS clk: 1781 port registers from 207.5 to 248.2 ps, worst 26.1 ps from the flat mean (u_pass.stage1[49]$_DFF_P_/CLK at 207.5 ps), limit 45.4 ps
    flat func SS budgets: worst at kv_core's registers and memories, setup 24.3 ps, hold 17.8 ps
    flat func SS budgets: kv_core mean clock arrival 239.3 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets
    flat func FF: setup 196.8 ps, hold 7.5 ps
    flat func FF clk: 8570 registers, flat mean 135.3 ps, top 2720 at 129.8 ps, u_core 5850 at 137.9 ps, u_core - top +8.1 ps
    flat func FF budgets: worst at kv_core's registers and memories, setup 196.8 ps, hold 7.6 ps
    flat func FF budgets: kv_core mean clock arrival 137.9 ps, 39 ports without a timed path or a cell, 0 beyond kv_core's budgets

kvoff gave the same slacks as func, and shift setup +117.0 ps at SS and hold +7.5 ps at FF. kv_core's worst
setup in flat timing (+24.3 ps) is 8.5 ps better than in its own sign-off (+15.8 ps), within the 10 ps margin
of its port budgets, and its worst hold is the same in both (+7.6 ps).

::

    check-xprop: PASS (RTL, synthesized and routed, 813 clk samples each)
    check-scan: PASS (39 chains, longest 454)
    check-powerdown: PASS (+test=power +seed=5, 218 s)
    check-powerdown: PASS (+test=power +seed=11, 191 s)
    check-powerdown: PASS (+test=power +seed=17, 193 s)
    check-powerdown: 0 of 3 seeds failed
    check-slvt: PASS (SLVT 8.4% of 45269 instances, limit 25%)

Each power-down seed requested power-down after beats 0, 1, 12 and 31 of a key vector with ``desc_ready`` low,
and no window had part of a vector at the clamp. The Vt-mix check read:

=================== ======= ======= ====== ====== ======= ======= =======
level               cells   RVT     LVT    SLVT   SLVT    util    rows
=================== ======= ======= ====== ====== ======= ======= =======
kv_core             25,761  19,177  3,912  2,672  10.4%   69.2%   45.7%
calypso_kvc         19,508  16,262  2,112  1,134  5.8%    75.8%   27.3%
both levels         45,269  35,439  6,024  3,806  8.4%
=================== ======= ======= ====== ====== ======= ======= =======

The hold class report gave 1,013 hold cells in kv_core (memory inputs 203, scan 374, ports 70, the rest 366)
and 798 in the top (scan 52, pass-through 665, the top's ports 4, the rest 77), the same as in
runs/hold_repair.rst.

Hand-off set
------------

``make handoff`` wrote 18 views and the manifest, whose every row names commit 4606fe7 and a clean tree::

    GDS PASS: calypso_kvc places kv_core once at 1.08,33.48, with 220 cells, 506929 instances and 303746 shapes of its own, as in build/kv_core/8_eco.gds
    build/handoff/calypso_kvc.upf: 14 names found in the netlist and LEF
    manifest: 18 files in build/handoff/MANIFEST.csv

===================================================== ============ =====================================================
files                                                 size (MB)    contents
===================================================== ============ =====================================================
``calypso_kvc.gds``                                   84.8         the block's layout with kv_core merged
``calypso_kvc.lef``                                   0.3          the block's abstract
``calypso_kvc.v``, ``kv_core.v``                      8.9, 8.9     the final netlists of both levels
``calypso_kvc.upf``                                   0.002        the power intent, with the netlist's clamp enable
``calypso_kvc_func_{ss,tt,ff}.lib``                   4.6 to 4.7   timing models with VDD_KV on
``calypso_kvc_kvoff_{ss,tt,ff}.lib``                  3.7 to 3.8   timing models with VDD_KV off
``calypso_kvc_{ss,tt,ff}.spef``, ``kv_core.spef``     26.6, 37.2   parasitics, one extraction for every corner
``calypso_kvc_{func,kvoff,shift}.sdc``                0.7 to 0.8   each mode's constraints as the timer resolves them
``MANIFEST.csv``                                                   each file's size, SHA-256, commit and tree state
===================================================== ============ =====================================================

The GDS's SHA-256 (10ca1a0a79e5...) equals that of the top's GDS that sign-off judged in this run.

Not run in this release run: CI (``.ci/run``), which ran separately on a clean clone of the release commit
(``1 passed, 0 failed`` in 543 s with an empty HOME, the machine otherwise idle), and the Murphi models of the paging protocol (``make model``), which stand outside ``make signoff``.
