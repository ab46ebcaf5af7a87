Checks of our own
=================

Four checks in ``mk/checks.mk`` cover what sign-off does not: reset from unknown state (``make check-xprop``),
scan shift through every chain (``make check-scan``), the power-down simulation (``make check-powerdown``) and
the threshold mix with each level's utilization (``make check-slvt``). ``make checks`` runs all four. They were
run on the synthesized and placed netlists of both levels. No level has been routed, so the power-down check
has not yet run on the final netlists, which the requirements ask for.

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
15 minutes with the partition's outputs unknown everywhere. The harness now ends a run after 200 failures,
which has not been exercised yet.

Routed netlists
---------------

After routing, check-scan and check-powerdown ran on ``8_eco.v`` of both levels, kv_core's rebuilt from the
frozen RTL and the top's from its recorded sign-off run. Both passed:

::

    check-scan: PASS (39 chains, longest 454)
    POWERDOWN PASS (4 windows, 0 of 2806 always-on flops unknown before the first)
    check-powerdown: PASS (+test=power +seed=5)

The power-down run took 223 s of simulation.

Not yet checked
---------------

- check-xprop and check-slvt on the routed netlists and DEFs (``make signoff`` runs them there).
- Only one seed of the power test (``POWERDOWN_RUN``) has been run on netlists.
