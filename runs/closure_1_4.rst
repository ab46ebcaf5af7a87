Closure of the release 1.4 layouts
==================================

Release 1.4 lays both levels out again with the power measures of the specification's section Power at the workload. The layouts were built from scratch in rounds of one and a half to three minutes each (8 layout threads), each judged by ``make hold-classes`` and by sign-off's ``slack``, ``clocks`` and ``electrical`` alone. The section Final round gives what closed the layouts and comes from the final layouts (commit 2eafac7, with kv_core's sign-off budgets of commit 61ce2b9) and their ``make signoff SIGNOFF_FLAGS=--record`` in the work tree. The sections after it record the earlier rounds (commit bcd0c5d and the layouts of commit 21a6da8), whose figures they name.

Final round
-----------

The layouts of commit 21a6da8 left kv_core's setup 8.5 ps (goal 10), the top's setup at -8.4 ps on a clamp path into ``m_axi_wdata``, its hold at +1.2 ps on ``act_in``, the pass-through's first stage 51.4 ps before the mean at SS (limit 45.45) and 3,840 delay cells. Reading the paths and the repair's logs found these causes, each mended in the flow or the layout's constraints:

- The layout's sessions read the constraints while the clocks were still ideal, so every register stood at the same arrival, and the register that the top's port budgets counted from was whichever came first, not the one nearest the mean. The constraints are now read behind the tree with the clocks propagated on the stage's wires (``flow/setup.tcl``, ``flow/cts.tcl``).
- With both corners loaded, one reference register cannot sit at both corners' means. The top's layout constraints take the register nearest the slow corner's mean for the -max budgets and the one nearest the fast corner's mean for the -min budgets (``constraints/layout_reference.tcl``).
- The layout's timer takes an output's reference register as a capture clock (its early arrival for setup and its late one for hold, each less the common part of the tree), where sign-off uses the late arrival for setup and the early one for hold. On the layouts of commit 21a6da8 that read the clamp paths into ``m_axi_wdata`` 30 ps worse for setup than sign-off did, and made the route stage put a delay cell of 108 ps (at SS) on ``m_axi_wdata[177]`` for a hold miss that sign-off did not see; that cell was the setup miss. The top's outputs in the layout now count from the clock's edge, each budget shifted by the reference register's arrival as sign-off reads it, which gave the same required times as sign-off within 3 ps on that path.
- Hold repair above a margin also pads endpoints that meet it, which it judges narrow: in the ECO of commit 21a6da8 that put 548 delay cells on 716 such endpoints of ``kv_core``, after 986 for a margin of 6 ps. The ECO now mends only endpoints under the margin (``tools/layout_hooks.tcl``).
- The delay cells of the tree and route stages stayed in the layout although the later stages moved clocks and wires under them: 247 stood on 22 top port endpoints that met hold without them. The ECO takes all of them out (600 in ``kv_core`` and 2,341 at the top in the final round) and repairs hold once, on extracted wires, in two rounds of repair and routing, since the new cells' own wires are estimates in the first.
- ``kv_core``'s setup repair stopped with its rotation sums 4 ps short of the margin because further steps gained less than the area they cost at the default price; it may now spend more (``setup_area_price 10``). The layout also gives ``scan_en`` the shift-rate multicycle of the top, so that paths that sign-off never times (``scan_en`` is constant in every mode) no longer held the repair's worst slack at -11 ps.
- The SLVT share had risen from 6.2% to 8.0%. SLVT cells with over 30 ps of setup to spare go to LVT of the same footprint before the ECO's setup repair (``flow/vt_recover.tcl``): 1,707 of 2,264 in ``kv_core`` and 1,097 of 1,108 at the top in the final round.
- Hold margins were set from the sign-off probes of each round: 6 ps left ``kv_core`` 3.6 ps (a stage page's write data, whose wire sign-off reads shorter) and the top 4.8 ps; 8 ps left the top's ``act_in`` 4.4 ps in flat timing, where the mean of both levels lies 3.5 ps before the top's own at FF; with 10 ps at the top and 11 ps in ``kv_core`` both keep over 6 ps at sign-off and 8.7 ps in flat timing.
- ``kv_core``'s sign-off budgets were derived again from the flat run of the final layouts. The top's layout left ``cfg_pool_base[31]`` 120 ps later than bit 11, and one budget for the bus then failed ``kv_core``'s setup from bit 11 by 9.2 ps, so a bus whose bits lie more than 30 ps apart gets a budget for each bit (``scripts/derive_budgets.py``, 431 entries); sign-off's bars for such a bus are the tightest of its bits. ``kv_core``'s layout budgets were derived from the round before (commit 095478c, latest plus 20 ps), and its min budgets for the layout are a copy of sign-off's of commit bcd0c5d, so that the layout does not move with sign-off's budgets.

Figures of the final layouts, from ``make signoff SIGNOFF_FLAGS=--record`` in the work tree (record commit d6d637f), against the layouts of commit 21a6da8 and release 1.3:

========================================= ================ ================ ================
figure                                    final            commit 21a6da8   release 1.3
========================================= ================ ================ ================
kv_core power, logic (mW)                 30.57, 8.90      30.71, 9.06      46.57, 10.11
kv_core setup, hold at sign-off (ps)      +26.8, +6.2      +8.5, +6.5       as release 1.2
top power, logic (mW)                     52.49, 8.89      52.45, 8.71      87.98, 10.88
top setup, hold at sign-off (ps)          +33.3, +9.0      -8.4, +1.2       +37.7, +5.9
flat setup, hold (ps, worst mode)         +26.8, +6.2      fail             +15.0, +3.5
ports beyond kv_core's budgets (flat)     0                22               0
delay cells, both levels                  1,281            3,840            2,591
SLVT share of the instances               2.0%             8.0%             6.2%
========================================= ================ ================ ================

Delay cells by class in the final layouts (``make hold-classes``):

============== ============ ============ ============
level          class        release 1.3  final
============== ============ ============ ============
kv_core        memory       605          226
kv_core        scan         443          231
kv_core        ports        71           45
kv_core        rest         291          131
calypso_kvc    memory       12           0
calypso_kvc    scan         96           18
calypso_kvc    ports        277          0
calypso_kvc    pass-through 667          606
calypso_kvc    top ports    81           2
calypso_kvc    rest         48           22
total                       2,591        1,281
============== ============ ============ ============

The pass-through keeps one delay cell or so on each ``act_in`` bit: its own tree puts the first stage only 6 to 9 ps before the mean at FF (20 to 24 ps at SS, where the clock check allows 45.45), and without its delay cells the worst bit misses hold by 16.7 ps at FF, 454 of the 508 mended bits under 0 (``make hold-classes``).

Found in the flow
-----------------

- The partition's clock gate could land on a ``pclk`` net. The step that aims it chose among every clock net by arrival, and on release 1.3's sources rebuilt here it put the gate on ``clknet_leaf_4_pclk`` (``block clock u_core: ... gate on clknet_leaf_4_pclk`` in the tree step's log). The top's workload then timed out at the gate-level power run (``FAIL watchdog: 60001 cycles``) and its shift timing failed by 3.6 ns. Release 1.2's layout had kept the gate on ``clknet_0_clk`` by chance. The step now takes only nets of the gate's own tree.
- Hold repair at a margin of exactly 0 pads every endpoint that meets hold narrowly. Release 1.3's route stage padded 827 endpoints in ``kv_core`` and 338 at the top so (the repair's own count in ``6_route.log``), at the time when ``kv_core``'s memory class had risen to 605 cells (203 in release 1.0) and the top's partition-port class to 277 (none); which classes the padded endpoints fell in was not counted. The tree and route stages now repair just under 0, and the ECO repairs hold on extracted wires with 6 ps over the uncertainty, which the hold goal of 5 ps at sign-off needs.
- With the slow and the fast corner loaded, the layout's port budgets counted from a register that lay 9 ps before the fast corner's mean, so the route stage put a delay cell on every ``act_in`` bit that sign-off, timing one corner at a time, did not ask for. The top's layout constraints now count from the register nearest the fast corner's mean (``constraints/layout_reference.tcl``). ``kv_core`` keeps the shared pin, since with the fast one its AXI ready inputs lost about 19 ps of setup against sign-off (in an earlier round ``m_axi_wready`` to ``u_egress.beats_staged[1]`` missed by 6.5 ps).
- The tree builder left the page table's gated valid-bit groups up to 63 ps after the top's mean at the tree stage and 46 ps in flat timing, past the 45.4 ps allowed on port registers. A gate whose latest register lies more than 20 ps after the mean now moves up the tree.

Clock plan
----------

Each memory gate is taken off the tree while it is built and hung back on the net that drives its nearest registers' leaf, gates on one net sharing a buffer of their own (the top's six memories form two groups of three). It then moves to the tree net that clocks its memory up to 40 ps before the registers' mean, as far as the memory's inputs and the gate's enable keep 15 ps of setup. ``kv_core``'s outlier lists reached 24 and 27 ps before the mean. Its stage pages stayed 25 to 35 ps after it, because their gates' enables follow ``m_axi_wready`` and have no setup to spare. The top's groups reached 3 ps after and 51 ps after.

The pass-through's first stage has a tree of its own (16 leaves of 32 flops, two half buffers, a root) aimed 40 ps before the mean read beforehand. In flat timing of the final layouts its earliest flop lies 30.6 ps before the flat mean at SS and 19.8 ps before at FF (``make check-flat-layout``). In an earlier round the mean was read after the stage had moved, which put the stage 56 ps before the mean at sign-off and failed the clock check (``port_skew``), as the design review had found.

Hold cells by class
-------------------

The table below is of an earlier round, the layouts of commit bcd0c5d (the round that commit 69cf251 recorded), and not of the final layouts, whose 1,281 cells by class are in the section Final round.

============== ============ ============ ============
level          class        release 1.3  bcd0c5d
============== ============ ============ ============
kv_core        memory       605          888
kv_core        scan         443          549
kv_core        ports        71           45
kv_core        rest         291          393
calypso_kvc    memory       12           81
calypso_kvc    scan         96           26
calypso_kvc    ports        277          18
calypso_kvc    pass-through 667          569
calypso_kvc    top ports    81           160
calypso_kvc    rest         48           53
total                       2,591        2,782
============== ============ ============ ============

The top's partition-port class went from 277 to 18 and its scan class from 96 to 26. ``kv_core`` rose with the hold margin of 6 ps (from 3) and with its stage pages, whose gates stay late. The pass-through kept 569: at FF its stage lies only 20 ps before the mean, and the repair keeps 6 ps over the 8 ps uncertainty and the flop's 7 ps of hold time, so most bits still take one delay cell. The 2,500 of the specification is not met.

What was still open after commit bcd0c5d
----------------------------------------

- ``kv_core``'s setup: 5.2 ps at ``m_axi_wready`` into egress's beat counters, against the goal of 10 ps. A registered ready with a skid buffer would end it at about 300 flops (0.4 mW at the workload and about 25 um2), and was not built in this release.
- The top's hold: ``scan_in[34]`` into ``u_paging.u_table.g_valid[12].bits[16]``, the first flop of chain 34, misses by 1.2 ps at FF at sign-off and by 3.3 ps in flat timing. Its group's gate is still clocked late, and the input's budget counts from the mean.
- The SLVT share rose from 6.2% to 10.9% of the instances, and ``kv_core``'s leakage from 0.82 to 0.83 mW.

Layouts of commit 21a6da8
-------------------------

After the figures above, further rounds moved the misses from port to port. Egress's staged-beat count now takes ``m_axi_wready`` last, which ended kv_core's AXI ready miss; the page queue's entries became registers of their own, after which sign-off's mutant check at ``kv_core`` passed; the descriptor queue went back on the free clock, since its gated clock made ``desc_ready`` take delay cells that cost up to 93 ps of setup. ``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit 21a6da8 then gave kv_core 30.71 mW (logic 9.06), setup +8.5 ps in the rotation sums and hold +6.5 ps, and the top 52.45 mW (logic 8.71) with setup -8.4 ps on a clamp path into ``m_axi_wdata``, hold +1.2 ps on ``act_in`` into the pass-through's first stage, which lay 51.4 ps before the mean at SS, and 3,840 hold cells. The disk filled during that run, so most of its planted faults did not run. The reference register that the layout's two-corner sessions take for the port budgets is still the open cause: neither the shared one nor one chosen at the fast corner matched sign-off's at both corners in every round.
