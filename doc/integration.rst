Calypso-KVC integration notes
=============================

Calypso-KVC is delivered as one hard block, ``calypso_kvc``, of 191.16 x 147.96 um in ASAP7, on two supplies. VDD is always on and feeds the APB bridge, the registers, the power sequencer, paging with its page table and free list, the pass-through bus and the isolation clamps. VDD_KV feeds the hardened partition ``kv_core``, which holds the compression datapath and its stage memories. The PMIC switches VDD_KV off in standby and whenever the model runs uncompressed. The block runs at 1.1 GHz at SS, 0.63 V, 100 C, and from release 1.5 at 1.2 GHz as well, on the same layout; it is signed off at both (see Sign-off below).

The ports, registers and their rules are in the Calypso-KVC interface document, and the floorplan, clocking and power intent in the Calypso-KVC specification. These notes say what the chip has to provide and what it gets.

Views
-----

``make handoff`` writes the block's views into ``build/handoff/`` from the final databases of both levels. ``make signoff`` runs it as its last step, so that the set comes from the build that was just signed off.

======================================== =======================================================================
file                                     contents
======================================== =======================================================================
``calypso_kvc.gds``                      layout, with ``kv_core`` merged in and the memories as empty cells
``calypso_kvc.lef``                      abstract, with the supply pins on M9 and the signal pins on M4 to M7
``calypso_kvc.v``                        final netlist of the top, which places ``kv_core`` as ``u_core``
``kv_core.v``                            final netlist of ``kv_core``
``calypso_kvc.upf``                      power intent, with the names of the final netlist
``calypso_kvc_func_{ss,tt,ff}.lib``      timing model in the power state ON
``calypso_kvc_kvoff_{ss,tt,ff}.lib``     timing model in the power state KV_OFF
``calypso_kvc_{ss,tt,ff}.spef``          parasitics of the top, with ``kv_core`` as a block
``kv_core.spef``                         parasitics of ``kv_core``
``calypso_kvc_{func,kvoff,shift}.sdc``   constraints of each mode, resolved on the final netlist
``MANIFEST.csv``                         each file above with its size, SHA-256 and the commit that wrote it
======================================== =======================================================================

At the chip level the block is the cell ``calypso_kvc`` of the LEF and of the Liberty model of the power state and corner being timed. The LEF obstructs M1 to M9 over the whole block, so the chip routes nothing across it, and the bumps land on the block's own M9 straps. The Liberty models have no driving cell on ``clk`` and ``pclk``, so every arc starts at the clock pin and includes the block's clock insertion delay. In KV_OFF the partition's outputs are clamped, so ``in_ready``, every AXI output and ``scan_out[31:0]`` have no timing arc in that model.

To time through the block's own logic, both netlists are read with their parasitics and the constraints of one mode. In OpenSTA, after the corner's Liberty files of the cells and then of the memories:

.. code-block:: tcl

    read_verilog kv_core.v
    read_verilog calypso_kvc.v
    link_design calypso_kvc
    read_spef calypso_kvc_ss.spef
    read_spef -path u_core kv_core.spef
    read_sdc calypso_kvc_func.sdc

The resolved SDC files are the mode files under ``constraints/`` as the timer reads them on the final netlist. Every port delay is a plain number against the register clock pin whose arrival lies nearest the mean of the block's registers (``-reference_pin``), so a chip flow needs none of the sign-off command's procedures. The files carry no comments, and the reasons for the timing exceptions stay in the mode files. The SPEF files are the parasitics that sign-off extracted and timed at each corner, copied from its runs of both levels (from release 1.2; releases 1.0 and 1.1 carried the layout tool's extraction). The kit has one set of extraction rules, so the three files of the top hold the same values, and ``kv_core.spef`` serves every corner too.

``calypso_kvc.upf`` is ``constraints/calypso_kvc.upf`` with the names of the final netlist. The RTL's clamp enable ``kv_iso_n`` keeps no net of its own after synthesis, so the UPF names the net at QN of the sequencer's ``clamp_open`` register instead, active high. The first two lines of the file name that net and its register.

The memories (``fakeram7_*``) are the kit's abstract macros and have no layout. The GDS keeps them as empty cells, so the chip's DRC and LVS must treat them as black boxes. Their Liberty views are typical only, and the block's timing derates them by 10% instead of the 5% OCV of the cells, so every slack through a memory is an estimate.

``make handoff`` checks each view as it writes it, and a view that fails its check is deleted:

- the GDS holds ``kv_core`` once, under the top, with every cell of its tree carrying the same shapes and instances as in the partition's own GDS, and no cell but the memories is empty,
- the LEF has VDD, VDD_KV and VSS on M9,
- every port of the block is a pin of each Liberty model,
- each resolved SDC file, read on the final netlist, writes out the same again,
- every instance and net that the UPF names is in the final netlist, and every supply port is a supply pin of the LEF.

The manifest gives, for every view, the commit that wrote it and whether the work tree differed from that commit (``clean`` or ``dirty``).

Power states and supplies
-------------------------

The UPF has two power states. The views that apply in each are:

========= ======== ======== ====================================== ====================================
state     VDD      VDD_KV   Liberty                                constraints
========= ======== ======== ====================================== ====================================
ON        0.63 V   0.63 V   ``calypso_kvc_func_*.lib``             ``func``, and ``shift`` for test
KV_OFF    0.63 V   off      ``calypso_kvc_kvoff_*.lib``            ``kvoff``
========= ======== ======== ====================================== ====================================

VSS is one net for both domains. Every supply pin is a set of vertical M9 straps, 2 um wide with 1 um between them, in which a supply and VSS alternate, so that each net has a strap every 6 um.

=========== ========= ================================== ===================================================================
pin         domain    M9 straps                          feeds
=========== ========= ================================== ===================================================================
``VDD``     PD_TOP    outside ``kv_core``                APB bridge, registers, sequencer, paging, page table and free list, pass-through, clamps, clock root
``VDD_KV``  PD_KV     over ``kv_core`` only              ``kv_core`` with its stage pages and outlier lists
``VSS``     both      over the whole block               ground of both domains
=========== ========= ================================== ===================================================================

``kv_core`` lies at x 1.08 to 153.36 um and y 33.48 to 140.40 um of the die. The block expects a 40 um bump array centred on its die, with power and VSS alternating in both directions and power at the bottom-left position. A power bump over ``kv_core`` is VDD_KV, and any other is VDD. The bumps, at their centres in die coordinates (um), are:

============ ========= ========= ========= ========= =========
y \\ x        15.58     55.58     95.58     135.58    175.58
============ ========= ========= ========= ========= =========
133.98       VSS       VDD_KV    VSS       VDD_KV    VSS
93.98        VDD_KV    VSS       VDD_KV    VSS       VDD
53.98        VSS       VDD_KV    VSS       VDD_KV    VSS
13.98        VDD       VSS       VDD       VSS       VDD
============ ========= ========= ========= ========= =========

That is 4 VDD bumps, 6 VDD_KV and 10 VSS. The VDD bump at (175.58, 93.98) stands over the memory column and carries most of the current of its six memories. A chip bump plan with another phase or pitch needs the block's grid to be rebuilt. Sign-off takes each bump as a 16 um square landing, with feed points every 2 um along each M9 strap of its net that lies wholly under it. The landing is our assumption, since no package data was given, and a different one changes the feed points that the grid step writes.

The static IR-drop limit is 3% per rail at 1.25 times the peak workload, measured from the bump landings down. The block's share of it is 2.4% at the workload itself, 1.9% in the top and 0.5% in ``kv_core``, on every rail (specification, IR budget). Drop in the package and bumps is the chip's.

Power-up and power-down
-----------------------

The block's sequencer does the steps inside a power transition, and software and the PMIC do the rest (specification, Sequence). ``clk`` must run through every transition, because the sequencer counts its cycles.

At power-on:

1. VDD comes up with ``rst_n`` and ``presetn`` asserted, and each reset is held for at least 4 cycles of its own clock once the clock runs. The block resets into power state OFF, with the clamps closed, the partition in reset and its clock stopped, whatever VDD_KV does.
2. The block loads its free list, which takes about 260 ``clk`` cycles. APB accesses end with ``apb_slverr`` until STATUS.INIT_DONE is set.
3. The PMIC brings VDD_KV up, and software waits until the rail is stable.
4. Software sets CTRL.KV_ON and polls STATUS.POWER until it reads ON (2), about 18 ``clk`` cycles after the write. The sequencer runs the partition's clock with its reset held for 16 cycles, releases the reset, opens the clamps and then releases ingress.

To switch VDD_KV off:

1. Software clears CTRL.KV_ON.
2. The block stops ingress at the end of the vector in progress, closes its open pages, writes them out and waits until everything is idle. Their descriptors leave on the descriptor port as usual. Up to four can still wait there when the state reaches OFF, because they are kept on VDD, but a fifth page holds the power-down until ``desc_ready`` takes one.
3. Software polls STATUS.POWER until it reads OFF (0). By then the clamps are closed, the partition is in reset and its clock is stopped.
4. Software has the PMIC switch VDD_KV off.

Switching it on again follows steps 3 and 4 of power-on. To power the chip down, VDD_KV is switched off as above before VDD goes down.

The chip must keep these rules:

- VDD_KV is up only while VDD is up. The UPF has no state with VDD off, so VDD comes up first and goes down last.
- VDD_KV is switched off only while STATUS.POWER reads OFF, and CTRL.KV_ON is set only while VDD_KV is up.
- ``scan_en`` is high only while both rails are up. It opens the clamps and enables the partition's clock gate, so with VDD_KV off it would pass the unpowered partition's outputs into the always-on logic and to the ports.
- VDD stays up whenever the block is used, because the page table, the free list and the registers live on it.

``rst_n`` returns the block to OFF, whatever the state of VDD_KV, and voids every frame that software held. Software sets KV_ON again once the free list is loaded. The pass-through, APB and paging keep running while VDD_KV is off. Both rails are 0.63 V, so the block needs no level shifting between them.

Clocks and resets
-----------------

============ ============================================= ==============================================================
input        to provide                                    notes
============ ============================================= ==============================================================
``clk``      909 ps (1.1 GHz), 10 ns in scan shift         the block builds its own tree and gates the partition's clock itself
``pclk``     10 ns (100 MHz), asynchronous to ``clk``      APB and scan chain 38 only
``rst_n``    synchronous to ``clk``, active low            held at least 4 ``clk`` cycles
``presetn``  synchronous to ``pclk``, active low           held at least 4 ``pclk`` cycles
``scan_en``  low in functional use                         high only for scan shift, with both rails up
============ ============================================= ==============================================================

Both resets are registered once where they enter the block. Either may be asserted alone, and the interface document (Resets) gives what each does. Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks. The port budgets are measured from the clock arrival of the block's registers, so the chip's timing must take the block's clock insertion delay from its timing model.

Port budgets
------------

The block was signed off with the port delays below, in every mode at SS and FF. An input delay is the time that the neighbour takes before the data reaches the pin, and an output delay the time that the neighbour needs after the pin, both counted from the clock arrival of the block's registers. Every minimum delay is 0. In ``func`` and ``kvoff``, at 909 ps on ``clk``:

==================================================================================== ===== ====== ====== ====
ports                                                                                clock input  output load
==================================================================================== ===== ====== ====== ====
``in_valid``, ``in_data``, ``in_pos``, ``in_head``, ``in_kv``, ``in_last``           clk   410 ps
``in_ready``                                                                         clk          410 ps 4 fF
``act_in``                                                                           clk   500 ps
``act_out``                                                                          clk          450 ps 8 fF
``m_axi_awready``, ``m_axi_wready``, ``m_axi_bvalid``, ``m_axi_bresp``               clk   450 ps
the other ``m_axi_*``, all outputs                                                   clk          500 ps 4 fF
``desc_ready``                                                                       clk   410 ps
``desc_valid``, ``desc_data``                                                        clk          410 ps 4 fF
``rst_n``                                                                            clk   410 ps
``scan_in[37:0]``, ``scan_out[37:0]``                                                clk   410 ps 410 ps 4 fF
``scan_in[38]``, ``scan_out[38]``                                                    pclk  410 ps 410 ps 4 fF
``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr``, ``apb_wdata``, ``presetn`` pclk  4 ns
``apb_rdata``, ``apb_ready``, ``apb_slverr``                                         pclk         4 ns   4 fF
==================================================================================== ===== ====== ====== ====

In ``shift``, with ``clk`` at 10 ns, every port has 4 ns in and out, against ``pclk`` for APB, ``presetn`` and chain 38 and against ``clk`` for the rest. Sign-off drives every input with ``BUFx4_ASAP7_75t_L``, and the timing models leave that cell off the clock pins. Outside shift every output is held to a transition of 150 ps. ``scan_en`` is a constant in every mode, so no mode times a path from it (see Scan).

Pass-through
------------

The 512-bit activation bus enters on the west edge (``act_in``) and leaves on the east edge (``act_out``), both in the band at the bottom of the block, between y = 1.6 and 32.9 um of the die, on M4 and M6. The chip brings the bus from the matrix engine to the west span and on from the east span to the vector unit.

``act_out`` is ``act_in`` delayed by exactly two cycles of ``clk``. A word that the block samples at ``act_in`` on rising edge *n* leaves on ``act_out`` after edge *n* + 1, so the vector unit samples it on edge *n* + 2. Both neighbours schedule on this latency. The two stages have no reset and no enable. They run in every power state, with VDD_KV off, and through either reset. Note that their flops are scan flops on the top's chains, so while ``scan_en`` is high ``act_out`` carries shift data.

AXI and the memory fabric
-------------------------

``rst_n`` is the reset of the AXI write master, so the memory fabric must be reset with it. A reset of the block alone drops every burst and write response in flight, and a fabric that kept them would answer bursts that the block no longer expects. The master uses one ID, sends each burst's address before its data, keeps up to eight bursts waiting for responses and never crosses a 2 KB frame (interface document, AXI4 write master). While VDD_KV is off, every AXI output is clamped to 0, including ``m_axi_bready``.

Scan
----

The block has full scan in 39 chains on ``scan_in[38:0]`` and ``scan_out[38:0]``, shifted at 10 ns with ``scan_en`` high and both rails up. Chains 0 to 31 are ``kv_core``'s, chains 32 to 37 the top's on ``clk`` and chain 38 the top's on ``pclk`` (specification, Test). The placement stage writes the order of every chain to ``scan_chains.txt`` of each level, and the final netlists keep it. ``scan_en`` also enables the partition's clock gate and opens the clamps, so that the partition's chains reach the ports.

The layout times ``scan_en`` with a multicycle of 11 ``clk`` periods, since it changes only at the shift rate. The chip must therefore change it at least 10 ns, eleven cycles of the functional ``clk``, before the first edge that is to see the new value.

Release 1.1
-----------

Release 1.1 adds LOW_MARK and STATUS.FREE_LOW (interface, Free-list low mark). It is an ECO on the routed top of release 1.0, so ``kv_core``, the pins, the outline and the power grid are those of 1.0. ``make signoff`` writes the 1.1 set to ``build/eco/handoff/`` with the same rules and checks as the 1.0 set, from the ECO's database. Against the 1.0 set:

=================================================== ==================================================================
views                                               in release 1.1
=================================================== ==================================================================
``calypso_kvc.lef``, ``calypso_kvc.upf``            unchanged, byte for byte (make fails if the LEF differs)
``kv_core.v``, ``kv_core.spef``                     unchanged, byte for byte
``calypso_kvc.gds``                                 changed: the ECO's cells and wires, ``kv_core`` as in 1.0
``calypso_kvc.v``, ``calypso_kvc_{ss,tt,ff}.spef``  changed: 374 cells added, 88 removed, 102 registers from RVT to LVT
``calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib``         changed timing, same pins
``calypso_kvc_{func,kvoff,shift}.sdc``              changed reference pins, which follow the registers' mean arrival
=================================================== ==================================================================

Chain 35 holds the 12 new flops, between ``u_paging.u_free.count_q[7]`` and ``count_q[8]``, so it is 466 flops long. The order of every chain of the 1.1 top is in ``build/eco/calypso_kvc/scan_chains.txt``.

Release 1.2
-----------

Release 1.2 lays out both levels again on the RTL of release 1.1, with spare cells and decap (specification, Spare cells and decoupling). The pins, the pin order and the outline are those of release 1.1, and ``make signoff`` fails unless the new LEF equals 1.1's byte for byte. ``make signoff`` writes the 1.2 set to ``build/handoff/``. Against the 1.1 set:

=================================================== ==================================================================
views                                               in release 1.2
=================================================== ==================================================================
``calypso_kvc.lef``                                 unchanged, byte for byte (make fails if it differs)
``calypso_kvc.upf``                                 the same power intent, the clamp enable's net named as in the new
                                                    netlist
``calypso_kvc.gds``                                 changed: new layouts of both levels, with 27 spare clusters in
                                                    ``kv_core`` and 23 at the top, and decap
``calypso_kvc.v``, ``kv_core.v``                    changed: the new netlists, spares and decap included
``calypso_kvc_{ss,tt,ff}.spef``, ``kv_core.spef``   changed: sign-off's own extraction of the new layouts
``calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib``         changed timing, same pins
``calypso_kvc_{func,kvoff,shift}.sdc``              changed reference pins, which follow the registers' mean arrival
=================================================== ==================================================================

The spares are cells of the netlists named ``spare_UNIT_N_KIND_I`` with open outputs and inputs on their cluster's tie nets, and the decap cells (``decap_*``) have no signal pins, so neither has a timing arc or a port. The scan chains keep their ports and clocks; their lengths change with the new placement (longest 456 flops), and ``scan_chains.txt`` of each level gives the order.

Release 1.3
-----------

Release 1.3 adds STATUS.REFUSED (interface, Refusal record) as a metal-only change of release 1.2's routed top, made on its spare cells. The masks that changed are M1, V1, M2, V2, M3, V3 and M4 of the top; every base layer, V0, V4 to V9 and M5 to M9 are those of release 1.2, and ``kv_core`` is release 1.2's block unchanged. ``make signoff`` writes the 1.3 set to ``build/eco/handoff/`` with the same rules and checks as the 1.2 set, from the ECO's database and its sign-off run. Against the 1.2 set:

=================================================== ==================================================================
views                                               in release 1.3
=================================================== ==================================================================
``calypso_kvc.gds``                                 changed on M1 to M4 and V1 to V3 only: 22 nets rerouted
``calypso_kvc.v``                                   changed: seven spare cells connected (``spare_regs_1_*`` and
                                                    ``spare_apb_1_*``), seven new nets, no cell added or removed
``calypso_kvc_{ss,tt,ff}.spef``                     changed: sign-off's extraction of the ECO's layout
``calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib``         changed timing, same pins
``calypso_kvc_{func,kvoff,shift}.sdc``              changed reference pin, which follows the registers' mean arrival
``calypso_kvc.lef``                                 unchanged, byte for byte (make fails if it differs)
``calypso_kvc.upf``                                 the same power intent and names
``kv_core.v``, ``kv_core.spef``                     unchanged
=================================================== ==================================================================

The spare flop ``spare_regs_1_sdff_1`` holds REFUSED at its QN and is linked into chain 35 after ``u_regs.idle_cycles_q[9]``, so that chain has 457 flops, and ``build/eco/calypso_kvc/scan_chains.txt`` gives the order of every chain of the 1.3 top. The register map gains STATUS[11] only.

Release 1.6
-----------

Release 1.6 repairs the input rate and the idle close in ``kv_core`` (specification, Units, Memories, Throughput and latency, and Details of operation) and lays out both levels again. Every order of kinds, heads and page lengths now runs at 32 cycles a vector with a fabric that keeps up, apart from one cycle at the port for each page that the idle timer or a flush closes while vectors stream. A pause inside a vector, or a vector that waits at ingress for a ring place or a page, no longer closes its page. The pins, the pin order, the outline, the register map, the UPF's power intent, the bump plan and the pass-through's two stages are those of release 1.5. The GDS, both netlists, the SPEF, the Liberty models, the resolved SDC files and the UPF's net names change with the new layouts. ``make signoff`` writes the set to ``build/handoff/``.

For the chip's power budget, sign-off's power at the bench's workload on these layouts (typical corner, extracted wires, memories at the specification's every-cycle figures) is 52.99 mW for the block with 30.97 mW in ``kv_core`` at 1.1 GHz, and 57.75 mW with 33.69 mW at 1.2 GHz.

Release 1.5
-----------

Release 1.5 adds a 1.2 GHz speed grade: one layout, GDS and netlist a level, signed off at 1.1 GHz (909 ps) and at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C (specification, Speed grades). No RTL changed; both levels were synthesized and laid out again against the 1.2 GHz constraints. The pins, the pin order, the outline, the register map, the function at the ports, the latency (32 cycles a vector, two pass-through stages), the UPF's power intent and the bump plan are those of release 1.4, and ``make signoff`` fails unless the new LEF equals release 1.1's byte for byte. ``make signoff`` writes the 1.5 set to ``build/handoff/``. Against the 1.4 set:

=================================================== ==================================================================
views                                               in release 1.5
=================================================== ==================================================================
``calypso_kvc.lef``                                 unchanged, byte for byte (make fails if it differs)
``calypso_kvc.upf``                                 the same power intent, with the names of the new netlist
``calypso_kvc.gds``                                 changed: new layouts of both levels, every mask
``calypso_kvc.v``, ``kv_core.v``                    changed: the new netlists, mapped for 833 ps
``calypso_kvc_{ss,tt,ff}.spef``, ``kv_core.spef``   changed: sign-off's own extraction of the new layouts
``calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib``         changed timing, same pins; the models serve both grades
``calypso_kvc_{func,kvoff,shift}.sdc``              the 1.1 GHz constraints, with the new reference pins
``calypso_kvc_1g2_{func,kvoff,shift}.sdc``          new: the 1.2 GHz constraints (``clk`` at 833 ps in func and kvoff,
                                                    the port budgets at 833/909 of the 1.1 GHz ones)
=================================================== ==================================================================

At 1.2 GHz the block expects its neighbours at 1.2 GHz too, with each port budget at its share of the period: ingress, descriptor, ``rst_n`` and scan outside shift 376 ps in and out, the pass-through 459 ps in and 413 ps out, AXI 413 ps in and 459 ps out; APB and shift are as at 1.1 GHz. The Liberty models carry no period, so the same ones time the block at either grade.

For the chip's power budget, sign-off's power at the bench's workload (typical corner, extracted wires, each memory at the specification's every-cycle figure for the grade) is:

=========== ============== ====================== ===================== ===============
grade       block          ``kv_core`` on VDD_KV  the rest on VDD       leakage
=========== ============== ====================== ===================== ===============
1.1 GHz     52.74 mW       30.73 mW               22.00 mW              1.58 mW
1.2 GHz     57.47 mW       33.42 mW               24.04 mW              1.58 mW
1.4 (1.1)   52.49 mW       30.57 mW               21.92 mW              1.57 mW
=========== ============== ====================== ===================== ===============

The memories are counted at the specification's every-cycle figures (4 and 2 mW at 1.1 GHz, 4.4 and 2.2 mW at 1.2 GHz), as sign-off does; the power record in ``runs/power_record.rst`` gives each memory at its measured access rate.

Release 1.4
-----------

Release 1.4 recovers power at the peak workload: the RTL of release 1.3 with clock gates in front of all twelve memories, gated register banks at both levels and data gating in the rotation lanes (specification, Power at the workload), laid out again at both levels. The pins, the pin order, the outline, the register map, the latency (32 cycles a vector, two pass-through stages), the UPF's power intent and the bump plan are those of release 1.3, and ``make signoff`` fails unless the new LEF equals release 1.1's byte for byte. ``make signoff`` writes the 1.4 set to ``build/handoff/``. Against the 1.3 set:

=================================================== ==================================================================
views                                               in release 1.4
=================================================== ==================================================================
``calypso_kvc.lef``                                 unchanged, byte for byte (make fails if it differs)
``calypso_kvc.upf``                                 the same power intent, with the names of the new netlist
``calypso_kvc.gds``                                 changed: new layouts of both levels, every mask
``calypso_kvc.v``, ``kv_core.v``                    changed: the new netlists, with the memory clock gates, the gated
                                                    banks, new spares and decap
``calypso_kvc_{ss,tt,ff}.spef``, ``kv_core.spef``   changed: sign-off's own extraction of the new layouts
``calypso_kvc_{func,kvoff}_{ss,tt,ff}.lib``         changed timing, same pins
``calypso_kvc_{func,kvoff,shift}.sdc``              changed reference pins, which follow the registers' mean arrival
=================================================== ==================================================================

The scan chains keep their ports and clocks; the new clock gates open in shift, and ``scan_chains.txt`` of each level gives the order of the new chains (39 chains, longest 456 flops).

For the chip's power budget, sign-off's power at the bench's workload (typical corner, extracted wires, every output loaded as the constraints say, each memory at the specification's every-cycle figure) is 52.49 mW for the block, of which 30.57 mW is drawn by ``kv_core`` on VDD_KV and 21.92 mW by the rest on VDD (release 1.3: 87.98 mW, of which 46.57 mW on VDD_KV). Leakage at that corner is 1.57 mW, 0.79 mW of it in ``kv_core``. The memories' share is counted at the specification's every-cycle figure, as sign-off does, so that a compiled memory that draws little in cycles without an access lowers these figures further; the power record in ``runs/power_record.rst`` gives each memory at its measured access rate.

Sign-off
--------

Release 1.5 is commit eef8523 with the configuration fix of commit f3c2fcf. A whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of eef8523, with ``build/`` empty, took 3,834 s with 8 layout threads and 12 sign-off cores. It gave SIGNOFF PASS at ``kv_core``, ``kv_core_1g2`` and ``calypso_kvc_1g2`` with the release bars and goals, passed every check of ours on the final netlists, flat timing at both grades with 0 ports beyond ``kv_core``'s budgets of either grade and the LEF check, and wrote the 1.5 hand-off set. ``calypso_kvc`` failed only its record, since its configuration did not name which of kv_core's two runs it counts and took the 1.2 GHz run's power; commit f3c2fcf names the 1.1 GHz run, and the run record Release 1.5 gives the top's sign-off again on that commit. The hand-off set in ``build/handoff/`` of that run is the one to integrate; its GDS and LEF have the SHA-256 of ``runs/release_hand-off.sha256``.

Release 1.4 is commit d6d637f. A whole ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit, with ``build/`` empty, took 1,857 s with 8 layout threads and 12 sign-off cores and gave:

================================= ================================================================ ==============
run                               covers                                                           result
================================= ================================================================ ==============
sign-off of ``kv_core``           28 checks, with the release bars and the goals of power, logic   SIGNOFF PASS
                                  power and margins
sign-off of ``calypso_kvc``       31 checks, with ``kv_core`` as a hardened block, the planted     SIGNOFF PASS
                                  faults, the record, the goals and the release bars
checks of ours                    on the final netlists: reset from unknown state, scan shift,     pass
                                  power-down with three seeds, memory clock gating at the
                                  workload, Vt mix, hold cells by class, spare clusters, unit
                                  tests; flat timing of both levels in every mode at SS and FF,
                                  with the clock arrival and kv_core's port budgets; the LEF
                                  against release 1.1's
hand-off set                      1.4 in ``build/handoff/``, each view checked as it was written,  written
                                  and the manifest
================================= ================================================================ ==============

The lock check had nothing to judge in a clone outside the project's folder, and passes in the working tree. The hand-off set in ``build/handoff/`` of that run is the one to integrate; its GDS and LEF have the SHA-256 of ``runs/release_hand-off.sha256``. The README gives the measured figures against every target, and the run record Release 1.4 the sign-off report's lines. Release 1.3 is commit 81bb974 and is rebuilt by ``make signoff`` on that commit, which rebuilds release 1.2 (commit b729980) first; releases 1.0 (commit 4606fe7) and 1.1 (commit 5cbf419) are rebuilt by ``make signoff`` on their own commits.
