Checks of our own
=================

Four checks in ``mk/checks.mk`` cover what sign-off does not: reset from unknown state (``make check-xprop``),
scan shift through every chain (``make check-scan``), the power-down simulation (``make check-powerdown``) and
the threshold mix with each level's utilization (``make check-slvt``). ``make checks`` runs all four, and
``make signoff`` runs them with flat timing on the final netlists of both levels. The first runs below were on
the synthesized and placed netlists; the last section gives the final ones.

Results
-------

================= ======================================================= ======== ==========
check             netlists                                                result   time
================= ======================================================= ======== ==========
check-xprop       RTL, synthesized and placed (both levels)               pass     2 s
check-scan        placed, 39 chains, longest 454                          pass     2 s
check-powerdown   synthesized, ``+test=power +seed=5``                    pass     4 min
check-powerdown   placed, ``+test=power +seed=5``                         pass     5 min
check-slvt        placed DEF of both levels                               pass     1 s
================= ======================================================= ======== ==========

The power-down run on the placed netlists held 5,914 cells (flops and clock gates) and 6 memories of the
partition unknown, and closed four windows, one for each power cycle of the bench's power test. Every
always-on flop was known when the first one opened::

    window 1: 1613020 to 2463844 ps
    window 2: 4213669 to 4233667 ps
    window 3: 6334366 to 7203370 ps
    window 4: 8837752 to 9694030 ps
    BENCH PASS
    POWERDOWN PASS (4 windows, 0 of 2806 always-on flops unknown before the first)

The second window is the power cycle in which KV_ON is set again during DOWN, so the partition goes straight
back up.

Threshold mix and utilization of the placed levels:

=================== ======= ======= ====== ====== ======= ============================
level               cells   RVT     LVT    SLVT   SLVT    cells and macros over core
=================== ======= ======= ====== ====== ======= ============================
kv_core             22,976  18,920  2,845  1,211  5.3%    67.9%
calypso_kvc         16,953  16,330  479    144    0.8%    75.2%
both levels         39,929  35,250  3,324  1,355  3.4%
=================== ======= ======= ====== ====== ======= ============================

The top's figure counts kv_core as a macro. Tap cells are not counted as instances.

How the power-down check works
------------------------------

The bench's power test runs on the top netlist with kv_core's netlist inside it, beside a harness of our own
that reaches into the design. The window opens when the sequencer's ``clamp_open`` falls. From there every
output of ``u_core`` is forced unknown until the sequencer releases the partition's reset in UP. Every flop,
latch and memory of the partition is made unknown at the clamp, again after each edge of the partition's clock
while it runs down, and once more when the clock is switched back on, so the power-up reset has to recover all
of it. The harness watches every flop of the top netlist from the first clamp to the end of the run, every
write into the always-on memories, and every block output while the clamps are closed. The pass-through and
the page table are judged by the bench itself (``act_out`` against ``act_in`` two cycles before in every
cycle, entries and FILLED read back after each power-up).

The always-on side starts from known values, with the cell models' flops from a seeded random value and the
always-on memories cleared by the harness. Without that, the descriptor queue's unused entries, unknown since
power-on, shifted into entry 1 during the first window and were reported as if they came from the partition.
Reset from unknown state is check-xprop's part.

Seen to fail
------------

Each check was run once on a bad input, made in ``build/checks/bad`` and not kept:

================= ================================================================ =====================================
check             bad input                                                        outcome
================= ================================================================ =====================================
check-xprop       RTL copy with ``desc_valid_q`` taken out of paging's reset       ``desc_valid`` unknown from the
                                                                                   second edge of reset, FAIL
check-scan        top chain list with the last flop of chain 33 cut off            flop on no chain, and 47 of 98 bits
                                                                                   wrong at ``scan_out[33]``, FAIL
check-powerdown   synthesized top with the inverter after ``clamp_open`` replaced  every control output unknown from
                  by a tie-high, so the clamps never close                         the first clamp, FAIL
check-slvt        kv_core DEF with every RVT cell renamed to SLVT                  SLVT 50.8% of instances, FAIL
================= ================================================================ =====================================

A first attempt at the X check's bad input, ``p_state`` taken out of the APB bridge's reset, passed in RTL,
because an ``if`` on an unknown reset takes its else branch there and the case default then sets the state.
The gate-level runs do not share that optimism, which is one reason the check runs the netlists too.

The synthesized run was made on the synthesis before the last one, and the placed netlists of the placement
before the last one also passed, in 9 minutes. The bad power-down run went on to the bench's watchdog and took
15 minutes with the partition's outputs unknown everywhere. A failing run now ends early, as described under
Power-down at four beats with three seeds.

Routed netlists
---------------

After the first routing, check-scan and check-powerdown ran on ``8_eco.v`` of both levels' second runs, and
both passed (the power-down run took 223 s of simulation).

A whole ``make signoff`` from a clean checkout of commit 86115ef then built both levels to GDS, signed them off
(SIGNOFF PASS at both, 28 checks in kv_core and 31 in the top) and ran every check of ours on the final netlists
and DEFs. It took 74 minutes. Its layouts are the same as the fourth runs' (runs/top_grid_and_views.rst), figure
for figure.

================= ======================================================= ======== ==========
check             input                                                   result   time
================= ======================================================= ======== ==========
check-flat        final netlists and parasitics, 3 modes at SS and FF     pass     10 min
check-xprop       RTL, synthesized and routed (both levels)               pass     5 s
check-scan        routed, 39 chains, longest 454                          pass     2 s
check-powerdown   routed, ``+test=power +seed=5``                         pass     256 s
check-slvt        routed DEF of both levels                               pass     1 s
================= ======================================================= ======== ==========

::

    route    XPROP PASS (813 clk samples), 3 s
    check-scan: PASS (39 chains, longest 454)
    POWERDOWN PASS (4 windows, 0 of 2806 always-on flops unknown before the first)
    check-slvt: PASS (SLVT 5.5% of 48546 instances, limit 25%)

The release run (commit 4606fe7, runs/release_1_0.rst) ran every check again on its final netlists, three
power-down seeds and the flat check of kv_core's port budgets included, and all passed.

Threshold mix and utilization of the routed levels (``make check-slvt`` after fillers were left out of the area;
the clean run had counted them and read 94.0% and 93.5%):

=================== ======= ======= ====== ====== ======= ============================
level               cells   RVT     LVT    SLVT   SLVT    cells and macros over core
=================== ======= ======= ====== ====== ======= ============================
kv_core             27,613  22,403  2,989  2,221  8.0%    70.4%
calypso_kvc         20,933  18,809  1,664  460    2.2%    76.3%
both levels         48,546  41,212  4,653  2,681  5.5%
=================== ======= ======= ====== ====== ======= ============================

Power-down at four beats with three seeds
-----------------------------------------

The bench's power test asks for power-down four times, after beats 0, 1, 12 and 31 of a key vector. For each
one the ingress driver stops after that beat, desc_ready is held low, KV_ON is cleared, and the driver then
sends the rest of the vector. After beat 1 the bench sets KV_ON again at once, so that cycle goes down and
comes straight back up. The bench checks that the block stays in DOWN while the vector is cut, that exactly
the rest of that vector is taken before OFF while the next one waits, and that the closed pages' descriptors
are still waiting in OFF. Its reference model then checks every descriptor, written line and page-table entry
after power-up, so a cut vector or a lost page fails the bench on RTL as well. On the netlists the harness
also fails a clamp that closes while part of a vector has been taken, and the script fails a run in which
any of the four requests is missing or desc_ready was high at a request or a clamp.

``make check-powerdown`` runs the test once for each seed in ``POWERDOWN_SEEDS`` (5, 11 and 17), each as its
own target ``check-powerdown-SEED`` with its own folder and verdict. Every seed runs even after one has failed,
and the target fails if any seed failed. ``make signoff`` calls it with the final netlists as before. The
seeds change the data, positions, biases, AXI response delays and the phase of ``pclk`` against ``clk``.

The three runs below used the final netlists (``8_eco.v``) of both levels from the layout of commit 223f5a7,
with the simulator on two threads:

==== ================ ======= ====== ==========
seed beats covered    windows result run time
==== ================ ======= ====== ==========
5    0, 1, 12, 31     4       pass   199 s
11   0, 1, 12, 31     4       pass   231 s
17   0, 1, 12, 31     4       pass   195 s
==== ================ ======= ====== ==========

The whole target took 10.5 minutes. An earlier pass of the same three seeds, whose harness differed only in
how a failing run ends, took 121, 157 and 143 s on a less loaded machine, so the times mostly show the load.
The run of seed 5::

    [1035086] power-down requested after beat 0 of a key vector, desc_ready 0
    window 1: 1613020 to 2463844 ps, 0 beats of a vector at the clamp, desc_ready 0
    [3995086] power-down requested after beat 1 of a key vector, desc_ready 0
    window 2: 4213669 to 4233667 ps, 0 beats of a vector at the clamp, desc_ready 0
    [5775086] power-down requested after beat 12 of a key vector, desc_ready 0
    window 3: 6334366 to 7203370 ps, 0 beats of a vector at the clamp, desc_ready 0
    [8765086] power-down requested after beat 31 of a key vector, desc_ready 0
    window 4: 8837752 to 9694030 ps, 0 beats of a vector at the clamp, desc_ready 0
    BENCH PASS
    POWERDOWN PASS (4 windows, 0 of 2806 always-on flops unknown before the first)
    coverage: power-down after beats 0, 1, 12, 31 of a key vector, desc_ready low at every request and clamp
    check-powerdown: PASS (+test=power +seed=5, 199 s)

A request is printed when the APB write of CTRL has finished, which is after the block has acted on it.

The bad inputs were made in ``build/checks/bad`` and not kept:

================================================== ==================================================
bad input                                          outcome
================================================== ==================================================
top netlist with ``u_core``'s ``kv_idle`` cut and  every seed FAIL in 50 to 73 s, and the target
the sequencer's side tied high, so it clamps       failed with 3 of 3 seeds failed. The clamp closed
without waiting for the partition to empty         after 1 beat of the vector, STATUS read OFF where
                                                   DOWN was expected, and the vector's beats did not
                                                   add up
top netlist with the clamp enable tied open        seed 5 FAIL in 72 s, with unknown ``in_ready`` and
                                                   AXI outputs and unknowns in always-on flops
bench asking after beat 13 instead of 12           bench and harness pass, and the run fails on
                                                   ``no power-down with desc_ready low after beat 12``
RTL copy of the sequencer with ``kv_idle`` left    bench on RTL, power test seeds 5, 11 and 17: all
out of its idle condition                          FAIL, with a descriptor that differs from the
                                                   reference model and three pages without one
================================================== ==================================================

The first bad netlist at first ran on towards the bench's watchdog and had covered 3 of the run's 11 us
after 4 minutes. The harness now ends a run through the bench's own finish 2,000 cycles after the first
failure of either, so the bench still gives its verdict, and the script fails a run that has not ended after
20 minutes. The RTL bench (``tests/run_bench.sh``) passes all 12 runs with these changes, and the power test
also passed on RTL with seeds 17 and 23.

Clock arrival across both levels
--------------------------------

``make check-flat`` also measures the clock arrival at the registers of both levels, in the same session as the
flat timing (``tests/flat/flat_clocks.tcl``, sourced by ``flat_timing.tcl``). For each propagated clock it takes
the arrival at every register's clock pin, midway between early and late as sign-off does, and gives the mean of
the top's registers, of the registers under ``u_core`` and of both together (the flat mean). The port registers
are those that a top input reaches, or that reach a top output, through logic and through kv_core's ports, with
the mode's case analysis applied. Memories and clock gates are not counted. A port register further from its
clock's flat mean than 30 ps or 5% of the period, whichever is larger, fails the run, which is the rule of
sign-off's clock check on ASAP7 applied across both levels (45.5 ps at 909 ps, 500 ps on the 10 ns clocks).

Its first run, on the second full runs of both levels, failed in every mode. kv_core's registers arrived 86 ps
after the top's at SS, and in shift none of them had a clock at all, because the timer passes no edge through a
clock gate whose SE pin is held at 1::

    flat func SS clk: 8570 registers, flat mean 274.8 ps, top 2720 at 216.3 ps, u_core 5850 at 302.0 ps, u_core - top +85.8 ps
    FLAT FAIL: func SS clk: 1267 port registers more than 30 ps from the flat mean
    FLAT FAIL: shift SS clk: 5850 registers without clock arrival, such as u_core/g_outlier[0].u_list.rd_valid$_SDFF_PP0_/CLK (early INF, late -INF)

The first was a fault of the flow, whose timing views had no wires (runs/top_grid_and_views.rst). For the second,
the flat run now takes the clock gates' SE pins as 0 in shift, so the edge passes as it does on the chip. The
flat shift figures recorded before this (runs/top_first_route.rst) did not cover kv_core's registers.

To see it fail on a bad input, a copy of the top's SPEF had the last resistor of the net from the KV clock gate
to ``u_core``'s clock pin raised from 2.3 ohm to 10 kohm. In func at SS kv_core's mean moved from 302.0 to 356.6
ps, and both the timing and the clock check failed::

    flat func SS: setup -47.8 ps, hold -5.5 ps
    FLAT FAIL: func SS setup or hold
    FLAT FAIL: func SS clk: 1764 port registers more than 30 ps from the flat mean

On the fourth full runs of both levels it passes in every mode and corner. ``clk`` reaches 2,720 registers in the
top and 5,850 in kv_core, and ``pclk`` only the top's 86 APB registers, whose port registers lie within 1.0 ps of
their mean:

====== ====== ======== ======== ============ ============== =============== =======
mode   corner top      u_core   u_core - top port registers worst from mean limit
====== ====== ======== ======== ============ ============== =============== =======
func   SS     244.8    250.1    +5.3         1,764          14.0            45.4
func   FF     141.3    144.5    +3.3         1,764          10.6            45.4
kvoff  SS     244.8    250.1    +5.3         1,505          14.0            45.4
kvoff  FF     141.3    144.5    +3.3         1,505          10.6            45.4
shift  SS     244.8    250.1    +5.3         1,763          14.0            500
shift  FF     141.3    144.5    +3.3         1,763          10.6            500
====== ====== ======== ======== ============ ============== =============== =======

Figures are in ps. Each mode and corner takes about a minute and a half in ``sta``, of which the clock check
takes 2 s.

kv_core's port budgets across both levels
-----------------------------------------

In func, ``make check-flat`` also reads each pin of kv_core in the flat session (``tests/flat/flat_budgets.tcl``).
The partition's ports are hierarchical pins there, so each is read at kv_core's own cells on it: an input at its
loads, an output at its driver. An input gives its latest arrival at SS and its earliest at FF, and an output the
latest and earliest time at which the top can take it, all counted from the mean clock arrival at kv_core's
registers in the terms of kv_core's ``set_input_delay`` and ``set_output_delay``. The run writes them to
``budgets.SS.csv`` and ``budgets.FF.csv``, which ``scripts/derive_budgets.py`` turns into kv_core's budgets, and
fails if any pin lies beyond the budgets that kv_core is signed off against (``constraints/kv_core.budgets.csv``).
It also gives the worst slack at kv_core's own registers and memories, to set beside kv_core's sign-off.

It was seen to fail on a copy of the budget table with ``pg_rsp_page``'s max at 150 ps and ``cfg_flush``'s min
at 60 ps, on the layouts of commit 86115ef::

    flat func SS budgets: pg_rsp_page[8] late 206.1 ps over the budget of 150
    FLAT FAIL: func SS: 10 ports of kv_core beyond the budgets it was signed off against
    flat func FF budgets: cfg_flush early 37.0 ps under the budget of 60
    FLAT FAIL: func FF: 1 ports of kv_core beyond the budgets it was signed off against

On the layouts of the fifth runs, still held to the budgets from 86115ef, it failed on 16 pins at SS and 13
at FF, which is how the budgets' movement between layouts was found (specification, Port budgets)::

    flat func SS budgets: m_axi_wvalid late 607.6 ps over the budget of 560
    flat func FF budgets: kv_idle early 121.5 ps under the budget of 144

Not yet checked
---------------

- The power-down seeds vary the data and the clock phase, not the order of the four power cycles. Every
  request reaches the block while the driver pauses between two beats, never in a cycle that takes one.
- In the beat 1 cycle, with KV_ON set again during DOWN, the bench does not count the beats taken before OFF.
  The harness's clamp check and the reference model cover that cycle.
- The always-on cells start from the same random values (seed 1 of the simulator) in every power-down run.

Hand-off views
--------------

``make handoff`` checks each view as it writes it (integration notes, Views). It ran on a copy of a build whose
final databases the sign-off command had checked, since the top's GDS in the set has the SHA-256 that the top's
sign-off report lists for its input. It wrote the 18 views and the manifest in 79 s, one session at a time on 3
threads, and every check passed:

======= ======================================================================================= ======
check   outcome                                                                                 result
======= ======================================================================================= ======
GDS     ``kv_core`` placed once at (1.08, 33.48) um, its tree of 206 cells the same as in its   pass
        own GDS, with 509,202 instances and 308,587 shapes of its own
UPF     14 names found in the final netlist and the LEF, the clamp enable as the net at QN of   pass
        ``clamp_open``, active high
SDC     each mode's file read back the same on the final netlist (6,063 lines in func, 6,064 in pass
        kvoff, 5,075 in shift)
LEF     VDD, VDD_KV and VSS on M9                                                               pass
Liberty every one of the 1,686 ports a pin of each of the six models                            pass
======= ======================================================================================= ======

The source UPF names the clamp enable ``u_seq/kv_iso_n``, which the final netlist does not have, so the set's
UPF is written with the netlist's net in its place. The set's SPEF comes from the layout tool's extraction, not
from sign-off's. With the set read flat (both netlists, both SPEF files and the resolved func SDC at SS), the
worst setup slack was +15.2 ps, against +9.2 ps in the flat check on sign-off's parasitics in the sign-off run
of commit 86115ef.

Each hand-off check was run once on a bad input, made outside the build and not kept:

============== ================================================================== ==========================================
check          bad input                                                          outcome
============== ================================================================== ==========================================
GDS            the set's GDS with ``kv_core``'s cells pruned and its shapes       ``kv_core`` a cell without layout, FAIL
               cleared, an empty cell of that name
GDS            ``kv_core`` with its own shapes but no instances, as from an       206 cells of ``kv_core`` differ from its
               abstract                                                           own GDS, FAIL
GDS            ``kv_core``'s instances deleted, its cells left unplaced           74 top cells, FAIL
UPF            the source UPF as it stands                                        isolation signal ``u_seq/kv_iso_n`` not
                                                                                  in the netlist, FAIL
UPF            PD_KV on ``u_cor``                                                 instance ``u_cor`` not found, FAIL
UPF            supply port ``VDDKV``                                              not a supply pin of the LEF, FAIL
UPF            primary ground net ``GND``                                         supply net not created, FAIL
UPF            ``set_retention`` in place of ``set_level_shifter``                command not known, FAIL
SDC            func file with ``act_in[0]`` renamed ``act_in[512]``               does not read back the same, FAIL
manifest       a view without the record of the commit that wrote it              manifest stops, FAIL
make signoff   hand-off step whose GDS check can't run (its Python replaced by    target fails, and the GDS copy is
               ``false``), with the sign-off command replaced by ``true``         deleted
============== ================================================================== ==========================================

The LEF and Liberty checks were first seen to fail among the faults planted by sign-off (below).

Faults planted by sign-off
--------------------------

Each check of ours has a fault in ``signoff/faults_checks.toml``, so that the top's sign-off plants a bad input
for it and sees it fail. The bad inputs are made on the copy of the build that sign-off makes for each fault,
by the scripts in ``tests/faults``. A database is edited by a layout script through ``tests/faults/faults.mk``,
and a netlist, DEF, GDS, chain list or SPEF by a short Python script. The RTL and UPF faults are patches.

Each command runs the check on the build as it stands and remakes no layout stage, because the copy's dates can
be off. The hand-off's checks of the LEF, Liberty, UPF and SDC run inside the steps that write those views, so
``make check-handoff-lef``, ``check-handoff-lib``, ``check-handoff-upf`` and ``check-handoff-sdc`` write them
again from the top's final database into ``build/checks/handoff``, with the same checks (the Liberty for func
at SS, the SDC for func). The GDS check is run as its script. ``make check-flat-layout`` runs flat timing on the
layout's own netlists and extraction, where no sign-off run has been made. The floorplan and hold-class checks
are the usual targets, with ``make -o`` keeping their databases from being remade.

``signoff run signoff/calypso_kvc.toml --only faults -j 4`` on the layout of commit 53e0914 caught all 14 of these
faults, with the five planted mutants of the top beside them, in 120 s. Every command passed on a clean copy
first:

=============== ======================================================== ============================================
check           bad input                                                outcome
=============== ======================================================== ============================================
hand-off GDS    the top's GDS with ``kv_core`` pruned and its shapes     ``GDS FAIL: 1 cells without layout, such as
                cleared, an empty cell of that name                      ['kv_core']``
hand-off UPF    source UPF with PD_KV on ``u_cor``                       ``instance u_cor of PD_KV`` not found, FAIL
hand-off SDC    final netlist with port ``in_last`` renamed ``in_end``,  func file does not read back the same on the
                out of step with the database                            netlist, FAIL
hand-off LEF    top's final database with VDD_KV's 26 pin shapes moved   ``calypso_kvc.lef has no pin VDD_KV on M9``
                from M9 to M8
hand-off Lib    top's final database with port ``scan_out[38]`` renamed  ``calypso_kvc_func_ss.lib lacks 1 port(s):
                as the escaped scalar ``\scan_out[38]``                  {scan_out[38]}``
floorplan       kv_core's placed database with one standard cell 0.5 um  ``FAIL: keep-outs round the macros: 1 cells
                east of a key page, inside its halo                      inside``
floorplan       top's placed database with the KV clock gate moved 20 um ``FAIL: KV clock gate u_kv_cg.u_icg within
                east                                                     5 um of kv_core's clock pin (21.30 um)``
hold classes    kv_core's final database with its hold buffers renamed   ``no hold buffers in kv_core``
                ``repair_N``
check-scan      top chain list with the last flop of chain 33 cut off    flop on no chain, 47 of 98 bits wrong at
                                                                         ``scan_out[33]``, FAIL
check-xprop     RTL with ``desc_valid_q`` taken out of paging's reset    ``desc_valid`` unknown, 813 failures, FAIL
check-powerdown top netlist with the inverter after ``clamp_open``       block outputs unknown at the first clamp,
                replaced by a tie-high (seed 5)                          FAIL after 16 s of simulation
check-slvt      kv_core DEF with every RVT cell renamed to SLVT          SLVT 49.9% of instances, FAIL
check-flat      top SPEF with the resistor into ``u_core``'s clock pin   kv_core's clock 100.7 ps after the top's in
                raised to 10 kohm                                        kvoff at SS, 1,186 port registers beyond
                                                                         45.4 ps of the mean, FAIL
check-spares    kv_core's final database without its odd-numbered spare  2,034 registers further than 25 um from a
                clusters (10 of 27 left)                                 cluster, FAIL
=============== ======================================================== ============================================

The Liberty check passed on every other port name we tried in the database (a slash, a dot, a space, a bus bit
on its own, a gap in a bus), and failed only on the escaped one, whose model pin is written as
``scan_out\[38\]`` and read back under another name.

The power-down fault runs one seed, which took 68 s on the clean copy and 17 s with the fault. Flat timing runs
kvoff at SS alone (38 s). In func, the layout's own extraction puts 25 of kv_core's ports beyond the budgets it
is signed off against (``cfg_flush`` late 183.4 ps over the budget of 146, for one), so that mode fails on a
clean copy and can't carry the fault. Sign-off's parasitics were not tried here.

``make check-lef-1.1`` had no fault at first, because it failed on a clean copy: that layout's hand-off LEF was
not release 1.1's, its pins on other layers and at other places. Once the top's floorplan placed the pins as
release 1.1 has them, the check passed, and a fifteenth fault (``lef_1_1_pin_moved``) moves ``act_in[0]`` by two
tracks in the top's final database; in the release 1.2 run sign-off's faults check passed 20 of 20 items, this
one among them. With sign-off's parasitics in the release run, flat timing in func also passed with 0 ports beyond
the budgets. The manifest and the hand-off step of
``make signoff`` keep the bad inputs recorded above and have no fault either.

Release 1.3's faults
~~~~~~~~~~~~~~~~~~~~

The ECO's configuration plants the same kinds of fault on the ECO's database, netlist and DEF
(``signoff/faults_checks_1_3.toml``), with ``make -o`` on the ECO's database, and a few of its own
(``signoff/faults_refused.toml``). In the release run of commit 81bb974 all 21 failed their check as they should:

=================== ========================================================== =====================================
check               bad input                                                  outcome
=================== ========================================================== =====================================
unit test of the    the flag cleared by a STATUS write with bit 11 low and     ``cleared by writing the other bits``
flag                kept by one with it high
route diff          the spliced DEF with one wire of an untouched net moved    ``changed but is not the change's``
                    by one track
spare check         the ECO's list of used spares without the flag's flop      ``is used but not listed with a
                                                                               function``
=================== ========================================================== =====================================

The route diff also failed with M4 left out of the layers allowed, and the DRC window coverage with one draw, in
which one window over the change was never drawn. The flat check's port budgets, read from the paths since
release 1.3, failed on release 1.2's budgets at 11 output ports (run record ECO: the refusal record).
