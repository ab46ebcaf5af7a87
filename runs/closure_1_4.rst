Closure of the release 1.4 layouts
==================================

Release 1.4 lays both levels out again with the power measures of the specification's section Power at the workload. The layouts were built from scratch in a dozen rounds of about three minutes each (8 layout threads), each judged by ``make hold-classes`` and by sign-off's ``slack``, ``clocks`` and ``power`` alone. The figures below come from the last round (commit bcd0c5d) and its whole ``make signoff SIGNOFF_FLAGS=--record`` in the work tree, unless a round is named.

Found in the flow
-----------------

- The partition's clock gate could land on a ``pclk`` net. The step that aims it chose among every clock net by arrival, and on release 1.3's sources rebuilt here it put the gate on ``clknet_leaf_4_pclk`` (``block clock u_core: ... gate on clknet_leaf_4_pclk`` in the tree step's log). The top's workload then timed out at the gate-level power run (``FAIL watchdog: 60001 cycles``) and its shift timing failed by 3.6 ns. Release 1.2's layout had kept the gate on ``clknet_0_clk`` by chance. The step now takes only nets of the gate's own tree.
- Hold repair at a margin of exactly 0 pads every endpoint that meets hold narrowly. Release 1.3's route stage padded 827 endpoints in ``kv_core`` and 338 at the top so (``RSZ-9495`` in ``6_route.log``), at the time when ``kv_core``'s memory class had risen to 605 cells (203 in release 1.0) and the top's partition-port class to 277 (none); which classes the padded endpoints fell in was not counted. The tree and route stages now repair just under 0, and the ECO repairs hold on extracted wires with 6 ps over the uncertainty, which the hold goal of 5 ps at sign-off needs.
- With the slow and the fast corner loaded, the layout's port budgets counted from a register that lay 9 ps before the fast corner's mean, so the route stage put a delay cell on every ``act_in`` bit that sign-off, timing one corner at a time, did not ask for. The top's layout constraints now count from the register nearest the fast corner's mean (``constraints/layout_reference.tcl``). ``kv_core`` keeps the shared pin, since with the fast one its AXI ready inputs lost about 19 ps of setup against sign-off (in an earlier round ``m_axi_wready`` to ``u_egress.beats_staged[1]`` missed by 6.5 ps).
- The tree builder left the page table's gated valid-bit groups up to 63 ps after the top's mean at the tree stage and 46 ps in flat timing, past the 45.4 ps allowed on port registers. A gate whose latest register lies more than 20 ps after the mean now moves up the tree.

Clock plan
----------

Each memory gate is taken off the tree while it is built and hung back on the net that drives its nearest registers' leaf, gates on one net sharing a buffer of their own (the top's six memories form two groups of three). It then moves to the tree net that clocks its memory up to 40 ps before the registers' mean, as far as the memory's inputs and the gate's enable keep 15 ps of setup. ``kv_core``'s outlier lists reached 24 and 27 ps before the mean. Its stage pages stayed 25 to 35 ps after it, because their gates' enables follow ``m_axi_wready`` and have no setup to spare. The top's groups reached 3 ps after and 51 ps after.

The pass-through's first stage has a tree of its own (16 leaves of 32 flops, two half buffers, a root) aimed 40 ps before the mean read beforehand. In flat timing of the final layouts its earliest flop lies 30.6 ps before the flat mean at SS and 19.8 ps before at FF (``make check-flat-layout``). In an earlier round the mean was read after the stage had moved, which put the stage 56 ps before the mean at sign-off and failed the clock check (``port_skew``), as the design review had found.

Hold cells by class
-------------------

============== ============ ============ ============
level          class        release 1.3  release 1.4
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

What is still open
------------------

- ``kv_core``'s setup: 5.2 ps at ``m_axi_wready`` into egress's beat counters, against the goal of 10 ps. A registered ready with a skid buffer would end it at about 300 flops (0.4 mW at the workload and about 25 um2), and was not built in this release.
- The top's hold: ``scan_in[34]`` into ``u_paging.u_table.g_valid[12].bits[16]``, the first flop of chain 34, misses by 1.2 ps at FF at sign-off and by 3.3 ps in flat timing. Its group's gate is still clocked late, and the input's budget counts from the mean.
- The SLVT share rose from 6.2% to 10.9% of the instances, and ``kv_core``'s leakage from 0.82 to 0.83 mW.

Last round
----------

After the figures above, further rounds moved the misses from port to port. Egress's staged-beat count now takes ``m_axi_wready`` last, which ended kv_core's AXI ready miss; the page queue's entries became registers of their own, after which sign-off's mutant check at ``kv_core`` passed; the descriptor queue went back on the free clock, since its gated clock made ``desc_ready`` take delay cells that cost up to 93 ps of setup. ``make signoff SIGNOFF_FLAGS=--record`` on the layouts of commit 21a6da8 then gave kv_core 30.71 mW (logic 9.06), setup +8.5 ps in the rotation sums and hold +6.5 ps, and the top 52.45 mW (logic 8.71) with setup -8.4 ps on a clamp path into ``m_axi_wdata``, hold +1.2 ps on ``act_in`` into the pass-through's first stage, which lay 51.4 ps before the mean at SS, and 3,840 hold cells. The disk filled during that run, so most of its planted faults did not run. The reference register that the layout's two-corner sessions take for the port budgets is still the open cause: neither the shared one nor one chosen at the fast corner matched sign-off's at both corners in every round.
