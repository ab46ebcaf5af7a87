Closure of the release 1.2 layouts
==================================

Release 1.2 lays out both levels again on the RTL of release 1.1, with spare clusters and decap (run record
Spare cells and decoupling). The flow is release 1.0's otherwise. Four things needed closing: the top's pins,
the clock balance between the levels, ``kv_core``'s port budgets, and the AXI ready paths into ``kv_core``.
Figures are from the layouts of commit 23cc1fe unless a row names another run; the sign-off figures are from
``make signoff --record`` on that build (commit 2500c38 records them), which the release run repeated.

The top's pins
--------------

The first layout's hand-off LEF differed from release 1.1's: the pin placer had put the pass-through and the
AXI pins on other tracks and layers, because it follows the placement, and the placement changed with the
spares. The top's floorplan now places each signal pin where release 1.1 has it, from
``flow/calypso_kvc/pins.txt``, which ``scripts/pins_from_def.py`` wrote from 1.1's final DEF (a rebuild of
commit 5cbf419, whose hand-off LEF has the SHA-256 recorded in ``runs/release_hand-off.sha256``). ``make
check-lef-1.1`` compares the new hand-off LEF byte for byte and passes; sign-off's faults plant a pin moved by
two tracks and see it fail.

Clock balance
-------------

The top's tree came out deeper than release 1.1's. The top's registers' mean clock arrival at SS rose from
233.8 ps (rebuild of 1.1) to 288.4 ps in the first layout, while ``kv_core``'s clock pin still got its edge at
72 ps, straight after the root buffer, so ``kv_core``'s registers (195 ps of insertion in its view) sat about
19 ps before the top's. The top's ECO stage then missed setup by 15.4 ps on ``m_axi_wdata`` (kv_core's output
behind four hold cells), and the route stage added 849 hold cells against 84 in 1.1.

The tree builder gives the gate in front of ``kv_core`` only a tap near the root, so ``flow/cts.tcl`` now moves
that gate's clock input to the tree net whose arrival puts ``kv_core``'s registers closest to 10 ps after the
top's mean. It reads the insertion delay from ``kv_core``'s slow view. On the final layouts the gate sits on
``clknet_2_0_0_clk`` and the flat check reads the two levels' means 0.1 ps apart at SS on the layout's
extraction (``u_core - top -0.1 ps``), and 2.7 ps apart on sign-off's in the release run, with every port
register within 15.6 ps of the flat mean against a limit of 45.4 ps. The tap lands short of the 10 ps aim
because the gate's own delay and wire change with the net it moves to.

The top's tree depth moved between layouts by up to 55 ps (means of 245 to 299 ps at SS), so a fixed tap would
not hold; the gate is chosen again on every layout.

Port budgets
------------

``kv_core``'s budgets were derived again from flat runs of the new layouts, as the README says a new top layout
needs. Two rounds were needed:

1. Flat run of the layouts of commit 49a102e: 28 ports beyond the budgets of release 1.0 at SS. Budgets for
   the layout and for sign-off from it.
2. Flat run of the layouts of commit 8bfc78e (``kv_core`` rebuilt on them): 17 ports beyond. Sign-off budgets
   from it made ``kv_core`` miss by 5.4 ps on ``m_axi_wready`` into ``u_egress.beats_staged[1]`` and on
   ``pg_rsp_page[0]`` into the egress queue. ``kv_core``'s layout now takes budgets 20 ps past the flat arrival,
   where sign-off keeps 10 ps (``LAYOUT_LATE_MARGIN`` in ``scripts/derive_budgets.py``), and ``kv_core`` was
   built again on them.

The final flat run (commit 0e847e2's layouts) gave the sign-off budgets of commit 23cc1fe, which ``kv_core``
meets with setup +14.2 ps and hold +7.4 ps. In the release build, flat timing on sign-off's extraction shows
no port beyond them.

The AXI ready paths
-------------------

Release 1.0's worst path in ``kv_core`` ran from ``m_axi_awready`` into the egress burst counters, at +15.8 ps
with two hold cells. On the new layouts the AXI ready inputs arrive at ``kv_core``'s pins about 59 ps after the
top's ports (509.4 ps on the budget scale against the top's 450 ps input budget), through the port buffer and
the band's 33 um. While ``kv_core`` was built on budgets only 10 ps past that arrival, ``m_axi_wready`` into
``u_egress.beats_staged[1]`` and the stage pages bound ``kv_core`` at -5.4 ps. Built on 20 ps, ``kv_core``'s
repair took those paths past its other ones: its five worst paths at sign-off are now ``cfg_idle_cycles`` into
ingress's idle compare (+14.2 ps) and rotation-lane paths, none of them from an AXI pin. The cause
is the budget split (450 ps outside, nine gate levels of egress control inside), so the path stays near
critical; a registered ready with a skid buffer would end that, at 256 flops of W data, and is not in this
release.

Before and after
----------------

============================== ====================== ======================
figure                         release 1.1            release 1.2
============================== ====================== ======================
instances, kv_core             25,761                 25,517
instances, top                 19,794                 20,488
utilization, kv_core           69.2%                  69.6%
utilization, top               75%                    76.3%
spare cells (clusters)         0                      594 (27) and 506 (23)
decap cells                    0                      3,363 and 1,351
kv_core setup / hold (ps)      +15.8 / +7.6           +14.2 / +7.4
top setup / hold (ps)          +42.5 / +7.2           +37.8 / +5.9
flat setup / hold (ps)         +24.3 / +7.2           +15.0 / +3.5
hold cells                     1,811                  2,591 (1,410 and 1,181)
IR VDD / VDD_KV / VSS (top)    1.07 / 0.81 / 0.88%    1.29 / 0.81 / 0.88%
IR kv_core VDD / VSS           0.42 / 0.44%           0.42 / 0.44%
power, kv_core / top (mW)      46.6 / 88.0            46.6 / 88.0
SLVT share                     8.4%                   6.2%
longest scan chain             466                    456
============================== ====================== ======================

Release 1.1's figures are from its release run (README), its instance counts from release 1.0's run plus the
ECO's 374 added and 88 removed cells, and its hold cells from release 1.0's layouts, which 1.1 kept. Release
1.2's come from ``make signoff --record`` on the layouts of commit 23cc1fe and ``make hold-classes`` on them.

Open
----

- Hold cells: 2,591 against the specification's budget of 2,500 (177 um2 against 200 um2). Most of the rise is
  in ``kv_core``'s memory class (605 cells, against 203 in release 1.0), the top's partition ports (277, against
  none) and scan (443 and 96). The memory clocks took the same places in the tree as in 1.1, so the cause is not
  yet found.
- The top's VDD drop rose from 1.07% to 1.29% (limit 1.9%), its worst point now at ``clkbuf_memory_4`` at the
  memory column's north end.
- Flat hold at FF is +3.5 ps, against +7.2 ps in release 1.1.
