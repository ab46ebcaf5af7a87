Closure of the 1.2 GHz layouts
==============================

Release 1.5 signs off one layout at two speed grades: 1.1 GHz (909 ps) as released and 1.2 GHz (833 ps)
(specification, Speed grades). Release 1.4's layouts timed at 833 ps missed by 49.2 ps flat (run record Timing of
release 1.4 at 1.2 GHz). The layouts were built from scratch in three rounds of about two minutes each (8 layout
threads), each judged by flat timing of both levels at both grades (``make check-flat-layout``, and the timing
record of ``scripts/timing_record.tcl``) and, from the second, by sign-off's ``slack``, ``clocks``, ``sdc`` and
``electrical`` at all four configurations. The final layouts are those of commit 3dfa4e4, with kv_core's budgets
of commit 6900450, signed off by ``make signoff SIGNOFF_FLAGS=--record`` in the work tree.

Rounds
------

========================= =============== =============== =============== ==================================
round                     flat setup      flat setup      flat hold (FF)  what it showed
                          833 ps (SS)     909 ps (SS)
========================= =============== =============== =============== ==================================
release 1.4's layouts     -49.2           +26.8           +6.2            the record's misses
1: commit 91e2a10         +19.8           --              +0.3            synthesis and layout at 833 ps
                                                                          close setup; kv_core clocked 18.6
                                                                          ps before the top
2: commit 5c21e3f         +19.0           +61.0           +11.0           kv_core aimed by its registers'
                                                                          mean; the pass-through's first
                                                                          stage 49.8 ps before the flat mean
3: commit 3dfa4e4         +14.6           +56.6           +10.6           final
========================= =============== =============== =============== ==================================

Round 1 synthesized and laid out both levels against the 1.2 GHz constraints with release 1.4's RTL, before any
RTL fix, so that the fixes' gains could be judged against a layout at 833 ps. Synthesis maps each stage to just
meet the clock it is given; with the 909 ps target every stage of the rotation lanes sat at +0.1 ps at synthesis
level when timed at 833 ps, and with the 833 ps target at +68.4 ps, for 0.3% more cell area in kv_core (3,813.5
against 3,801.9 um2 at synthesis). After layout the rotation lanes had +29.5 ps and paging +30.1 ps flat at 833 ps.
The round's flat hold was +0.3 ps on ``act_in`` into the pass-through's first stage: kv_core's registers came 18.6
ps before the top's at SS and 13.5 ps at FF, so the flat mean, from which the inputs count, lay 9 ps earlier at FF
than the top's own. The top aimed kv_core's clock gate by the insertion delay of kv_core's timing view, which is
that of its latest clock pin. In this kv_core that pin was stage page 0's memory at 222 ps, which the tree aims late
for its inputs' setup, against 182.7 ps for the mean of its 5,850 registers (186 ps against about 170 in release
1.4). kv_core's abstract step now writes the registers' mean beside its slow view, and the top aims by it
(``flow/abstract.tcl``, ``flow/cts.tcl``).

Round 2 put kv_core 16.7 ps after the top at SS (aimed at 10), and hold came back to +11.0 ps. It moved the flat mean
later, so that the pass-through's first stage, aimed 30 ps before the top's mean, lay 49.8 ps before the flat mean
at SS: beyond the clock check's window of 41.65 ps at 833 ps (and of 45.45 ps at 909) in flat timing, while
sign-off's clocks check, which sees only the top's own registers, passed. Round 3 aims the stage 20 ps before the
top's mean and kv_core 5 ps after it. The stage's earliest flop then lies 27.3 ps before the flat mean at SS and
12.3 ps at FF, kv_core 18.8 ps after the top at SS and 7.0 ps at FF, and the pass-through keeps 575 delay cells
(606 in release 1.4).

kv_core's layout is built on the 1.2 GHz layout budgets of release 1.4's flat run at 833 ps plus 20 ps. Its sign-off
budgets at each grade come from the flat run of round 3 at that grade, latest plus 10 ps and earliest less 10 ps:
at 1.2 GHz the budget of ``rst_n`` is 303 ps after kv_core's mean (435 on release 1.4's layouts), of ``m_axi_wready`` 481 ps
and of ``in_data`` 436 ps.

The RTL fixes
-------------

The specification's plan put RTL fixes first. Each was built on a copy of the tree with its unit tests, the locked
bench and hand mutants, and measured at synthesis level at 833 ps; none was taken, since the layouts at 833 ps met
both grades without them and each costs flops and power at 1.1 GHz:

- Rotation lanes: an operand bank on key beats, the phase multiply, products and sums split, ``ROT_LAT`` 9 to 11,
  1,180 flops and 7 clock gates. Bit-exact; the unit tests, the bench and 15 mutants caught. Synthesized for
  909 ps the lanes still read -11.4 ps at 833 ps, since synthesis relaxed the shorter stages to the clock it was
  given.
- Page table: the write registered a cycle ahead of the memories and valid bits, and the descriptor queue as a port
  register and a ring, 109 flops and a clock gate, no cycle moved at any handshake. The write pins then hang on a
  register or one gate, and paging's worst path at synthesis level went from +46.3 to +83.5 ps. Paging has +14.6 ps
  flat in round 3.
- ``m_axi_wready``: a second 256-bit skid register so that every stage-page read is decided from registered state,
  279 flops, the B channel registered (``pg_cpl_*`` one cycle later). ``m_axi_wready`` then reaches 7 endpoints
  through at most 3 gates (+200.9 ps at synthesis level). The stage pages have +20.1 ps at kv_core alone in round 3.
- The partition's reset register was not built, since the clock aims of rounds 2 and 3 moved kv_core's reset budget from 435 to
  303 ps.

The design review's section Speed grades has the review of the plan, with what was done about each finding.

Final layouts
-------------

``make signoff SIGNOFF_FLAGS=--record`` in the work tree on the layouts of commit 3dfa4e4 with the budgets of
commit 6900450 (59 minutes, 8 layout threads, sign-off at 6 cores a configuration) gave SIGNOFF PASS at
``kv_core``, ``kv_core_1g2`` and ``calypso_kvc_1g2``. ``calypso_kvc`` failed only its planted fault
``flat_bit_budget_cut``, whose run without the fault had read a stale copy of the budget table left in the build;
the fault now cuts the committed table in the fault's own copy, and ``signoff run signoff/calypso_kvc.toml --only
faults`` then passed 23 of 23.

========================== =============== =============== =============== ===============
figure                     kv_core         kv_core_1g2     calypso_kvc     calypso_kvc_1g2
========================== =============== =============== =============== ===============
setup (ps, SS)             +61.1           +22.1           +66.8           +24.8
hold (ps, FF)              +5.2            +5.2            +6.2            +6.2
power (mW)                 30.73           33.42           52.74           57.47
logic (mW)                 9.06            9.68            8.98            9.80
clock (mW)                 1.77            1.91            1.18            1.29
sequential (mW)            4.54            4.88            2.81            3.06
combinational (mW)         2.74            2.90            4.99            5.44
memories and blocks (mW)   21.67           23.74           43.76           47.67
leakage (mW)               0.80            0.80            0.78            0.78
static IR, worst rail      0.23%           0.25%           0.79%           0.86%
========================== =============== =============== =============== ===============

Release 1.4 at 1.1 GHz had kv_core 30.57 mW (clock 1.68, sequential 4.57, combinational 2.64, memories 21.67,
leakage 0.79; logic 8.90) and the top 52.49 mW (1.11, 2.83, 4.95, 43.60, 0.78; logic 8.89). At 1.1 GHz the new
layouts draw 0.16 mW more logic in kv_core (clock 0.09 and combinational 0.10 more, sequential 0.03 less) and 0.09
mW more at the top; the SLVT share rose from 2.0% to 4.0% of the instances (kv_core 6.5%, the top 0.1%), and
leakage by 0.008 and 0.001 mW. At 1.2 GHz the dynamic parts scale with the clock, and the memories' every-cycle
figures with it (4.4 and 2.2 mW).

Flat timing of both levels on sign-off's extraction (``make check-flat``, ``make check-flat-1g2``): at 833 ps setup
+22.1 ps (func and kvoff, SS), hold +7.8 ps (FF, every mode); at 909 ps +64.1 and +7.8 ps; 0 of kv_core's ports
beyond its budgets of either grade at SS and FF; port registers within 24.6 ps of the flat mean at SS and 10.2 ps
at FF. Delay cells 1,299 (kv_core 658: memory 341, scan 153, ports 29, rest 135; the top 641: pass-through 575,
memory 20, scan 12, top ports 1, rest 33), against 1,281 in release 1.4.

Each level's power density at the workload at 1.1 GHz, drawn by ``scripts/power_picture.py`` from the sign-off
tables of this run on the scales of release 1.4's pictures (run record Power at the workload):

.. image:: power_kv_core_1_5.png
.. image:: power_calypso_kvc_1_5.png
