Calypso-KVC integration notes
=============================

Calypso-KVC is delivered as one hard block, ``calypso_kvc``, on two supplies. VDD is always on and feeds the APB bridge, the registers, the power sequencer, paging with its page table and free list, the pass-through bus and the isolation clamps. VDD_KV feeds the hardened partition ``kv_core``, which holds the compression datapath and its stage memories, and the PMIC switches it off in standby and whenever the model runs uncompressed. The block is 191.16 x 147.96 um in ASAP7 and runs at 1.1 GHz at SS, 0.63 V, 100 C.

The ports, registers and their rules are in the Calypso-KVC interface document, and the floorplan, clocking, budgets and power intent in the Calypso-KVC specification. These notes say what the chip has to provide and what it gets.

The block is not signed off yet; the README carries the current status.

Deliverables
------------

Every view is built from a clean checkout by ``make``, into ``build/calypso_kvc/`` and ``build/kv_core/`` for the two levels, and ``make handoff`` collects the block's views in ``build/handoff/``.

=============================== ================================================================ ============ ======================================
view                            file                                                             make target  state
=============================== ================================================================ ============ ======================================
RTL                             ``rtl/``, with ``rtl/models/`` for the memories                   (source)     complete
UPF                             ``constraints/calypso_kvc.upf``                                  (source)     complete
SDC, by mode                    ``constraints/calypso_kvc.{func,kvoff,shift}.sdc``               (source)     complete
SDC, resolved                   ``build/handoff/calypso_kvc_{func,kvoff,shift}.sdc``             ``handoff``  built
GDS                             ``build/handoff/calypso_kvc.gds``, ``kv_core`` merged in         ``handoff``  built
LEF                             ``build/handoff/calypso_kvc.lef``                                ``handoff``  built
Liberty, ON                     ``build/handoff/calypso_kvc_func_{ss,tt,ff}.lib``                ``handoff``  built
Liberty, KV_OFF                 ``build/handoff/calypso_kvc_kvoff_{ss,tt,ff}.lib``               ``handoff``  built
netlists                        ``build/handoff/calypso_kvc.v`` and ``kv_core.v``                ``handoff``  built
SPEF                            ``build/handoff/calypso_kvc_{ss,tt,ff}.spef``                    ``handoff``  built
partition's LEF and Liberty     ``build/kv_core/kv_core.lef``, ``kv_core_{ss,tt,ff}.lib``        ``abstract`` built, for the top's own use
=============================== ================================================================ ============ ======================================

The resolved SDC files are the mode files as the timer reads them on the final netlist, with every port delay a plain number against a register clock pin (``-reference_pin``), so a chip flow needs none of the sign-off command's procedures. They carry no comments, and the reasons for the timing exceptions stay in the mode files. The kit has one set of extraction rules, so the three SPEF files are the same extraction. The Liberty models are written one corner a session, from the extracted top, with no driving cell on the clock ports.

The mode files each read ``calypso_kvc.common.sdc``, which holds the clocks and port budgets of the functional modes, and the SDC procedures of the sign-off command, which place every port delay against the mean clock arrival of the block's registers. A chip flow without them has to define ``at_mean_arrival`` in the same sense.

The memories (``fakeram7_*``) are the kit's abstract macros and have no layout. The GDS keeps them as empty cells, so the chip's DRC and LVS must treat them as black boxes. Their Liberty views are typical only, and the block's timing derates them by 10% instead of the 5% OCV of the cells.

The Liberty models cover both power states at SS, TT and FF. In KV_OFF the partition's outputs are clamped, so ``in_ready``, every AXI output and the partition's scan outputs have no timing arc in that model.

Clocks and resets
-----------------

============ ============================================= ==============================================================
input        to provide                                    notes
============ ============================================= ==============================================================
``clk``      909 ps (1.1 GHz), 10 ns in scan shift         the block builds its own tree and gates the partition's clock itself
``pclk``     10 ns (100 MHz), asynchronous to ``clk``       APB and scan chain 38 only
``rst_n``    synchronous to ``clk``, active low            held at least 4 ``clk`` cycles, within 410 ps of the edge
``presetn``  synchronous to ``pclk``, active low           held at least 4 ``pclk`` cycles, within 4 ns of the edge
``scan_en``  low in functional use                         high only for scan shift, with both rails up
============ ============================================= ==============================================================

Both resets are registered once where they enter the block. Either may be asserted alone, and the interface document (Resets) gives what each does. ``rst_n`` also returns the block to power state OFF, whatever the state of VDD_KV, and voids every frame that software held.

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. The port budgets (specification, Port budgets) are measured from the mean clock arrival of the block's registers, so the chip's timing must take the block's clock insertion delay from its timing model. The timing models are written without a driving cell on the clock ports.

Pass-through
------------

The 512-bit activation bus enters on the west edge (``act_in``) and leaves on the east edge (``act_out``), both in the band at the bottom of the block, between y = 1.6 and 32.9 um of the die, on M4 and M6. The chip brings the bus from the matrix engine to the west span and on from the east span to the vector unit.

``act_out`` is ``act_in`` delayed by exactly two cycles of ``clk``. A word that the block samples at ``act_in`` on rising edge *n* leaves on ``act_out`` after edge *n* + 1, so the vector unit samples it on edge *n* + 2. Both neighbours schedule on this latency.

=============== =========== ====================================================
port            budget      meaning for the neighbour
=============== =========== ====================================================
``act_in``      500 ps in   the matrix engine may use 500 ps of the cycle
``act_out``     450 ps out  the vector unit may use 450 ps, with 8 fF of load
=============== =========== ====================================================

The two stages have no reset and no enable. They run in every power state, with VDD_KV off, and through either reset. Note that their flops are scan flops on the top's chains, so while ``scan_en`` is high ``act_out`` carries shift data.

Power sequencing
----------------

Software and the PMIC share the sequence, and the block's sequencer does the steps inside it (specification, Levels and power domains).

To switch VDD_KV off:

1. Software clears CTRL.KV_ON.
2. The block stops ingress at the end of the vector in progress, closes its open pages, writes them out and waits until everything is idle. Their descriptors leave on the descriptor port as usual. Up to four can still wait there when the state reaches OFF, because they are kept on VDD, but a fifth page holds the power-down until ``desc_ready`` takes one.
3. Software polls STATUS.POWER until it reads OFF (0).
4. Software has the PMIC switch VDD_KV off.

To switch it on:

1. Software has the PMIC switch VDD_KV on and waits until the rail is up.
2. Software sets CTRL.KV_ON.
3. Software polls STATUS.POWER until it reads ON (2), about 18 ``clk`` cycles after the write.

VDD_KV may be switched off only while STATUS.POWER reads OFF, and KV_ON may be set only while VDD_KV is up. After ``rst_n`` the block is in OFF. APB accesses end with ``apb_slverr`` until the free list is loaded, about 260 cycles, and software then sets KV_ON again. VDD must stay up whenever the block is used, because the page table, the free list and the registers live on it. Both rails are 0.63 V, so the block needs no level shifting between them. The pass-through, APB and paging keep running while VDD_KV is off.

AXI and the memory fabric
-------------------------

``rst_n`` is the reset of the AXI write master, so the memory fabric must be reset with it. A reset of the block alone drops every burst and write response in flight, and a fabric that kept them would answer bursts that the block no longer expects. The master uses one ID, sends each burst's address before its data, keeps up to eight bursts waiting for responses and never crosses a 2 KB frame (interface document, AXI4 write master). While VDD_KV is off, every AXI output is clamped to 0, including ``m_axi_bready``.

Scan
----

The block has full scan in 39 chains on ``scan_in[38:0]`` and ``scan_out[38:0]``, shifted at 10 ns with ``scan_en`` high and both rails up. ``scan_en`` also enables the partition's clock gate and opens the clamps, so that the partition's chains reach the ports.

============ ========== ======== ======== =========================
chains       level      clock    count    flops a chain
============ ========== ======== ======== =========================
0 to 31      kv_core    clk      32       177 to 183
32 to 37     top        clk      6        450 to 454
38           top        pclk     1        86
============ ========== ======== ======== =========================

The counts are from the placement runs and can change until the final netlists are built. The placement stage writes the order of every chain to ``scan_chains.txt`` of each level. In shift every scan port has a budget of 4 ns in and out.

Supply and IR drop
------------------

The block expects a 40 um bump array centred on its die, with power and VSS alternating in both directions and power at the bottom-left position. Over the 191.16 x 147.96 um die that gives 4 VDD bumps, 6 VDD_KV bumps over the partition and 10 VSS bumps (specification, Power grid and IR drop). A chip bump plan with another phase or pitch needs the block's grid to be rebuilt.

The static IR-drop limit is 3% per rail at 1.25 times the peak workload, measured from the bump landings down. The block's share of it is 2.4% at the workload itself, 1.9% in the top and 0.5% in ``kv_core``, on every rail. Drop in the package and bumps is the chip's. The analysis assumes a 16 um bump landing on the M9 straps, and a different landing changes the feed points that the grid step writes.

Sign-off state
--------------

The block is not signed off yet. These steps have run:

- synthesis, floorplan, power grid, placement, clock tree, routing, ECO and GDS of both levels, with the floorplan and scan check passing at both and equivalence of ``kv_core``'s RTL, synthesized and placed netlists,
- full sign-off runs of both levels on the frozen RTL, in which ``kv_core`` passed and the top passed every check but the comparison with its recorded figures, which were then recorded again,
- flat timing across both levels in every mode at SS and FF, with the clock arrival at both levels' registers,
- the scan shift and power-down simulations on the routed netlists of the levels' second runs, and the reset simulation on the placed ones,
- the hand-off views (``make handoff``).

A whole ``make signoff`` from a clean checkout has yet to give both levels SIGNOFF PASS. The README carries the current state.

Every slack through a memory rests on the memories' typical-only views, so it is an estimate.
