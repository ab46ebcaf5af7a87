Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it: traffic orders, limits, errors and mode changes, area and pin counts against the floorplan, and timing and power budgets. A second reading of the plan added the last five cases. Each row below is a failing case that was shown on the plan, with the fix now in the specification and the test or run that must show that the fix holds. Bench runs are named by their ``+test=`` argument.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - #
     - failing case
     - fix
     - covered by
   * - R1
     - In decode order every vector closed a one-token page that replaced its slot's table entry, so after 16 steps a slot pointed at a frame holding one token. A power-down in mid-window did the same.
     - A 16-position window owns one frame. Token *k* lands at 64k and 1024 + 32k, stage rows 2k and 2k+1, and the entry keeps a filled mask.
     - bench ``decode`` (every token's bytes over 16 steps) and ``power`` (resume in mid-window)
   * - R2
     - With all 1,024 frames mapped, position 1,024 needed a pop before any release, and the block hung with ``in_ready`` low.
     - A wrap reuses the window's frame in place and sets EVICT. Only invalid entries pop, so mapped plus in-flight frames never exceed 1,024.
     - bench ``wrap``; paging protocol models (deadlock)
   * - R3
     - The single-port outlier list took a drain read and a fill write in the same cycle 8 times in 64 and lost a beat or an entry.
     - The fill write wins and the drain read is retried in the next cycle. Egress reads four entries ahead of each beat.
     - bench ``axi_random`` (prefill, random ready, full outlier comparison) and ``workload``
   * - R4
     - A power-down at beat 12 cut the vector, and a 19-beat vector followed power-up. Egress also looked idle between a flush and its first address, so a page was lost.
     - ``in_ready`` drops only after a beat with ``in_last``, the pipeline empties, and the sequencer waits for a defined idle status.
     - bench ``power`` (beats 0, 1, 12, 31, ``desc_ready`` low); power-down simulation on the final netlists with three seeds
   * - R5
     - ``rst_n`` alone during an APB release replayed the release after reset, which duplicated a frame. ``presetn`` alone let the next transfer take a stale acknowledge.
     - Four-phase handshake, a synchronized ready flag, ``apb_slverr`` while not ready and for a cut transfer, and a clk side that acts only on a request first seen low. A release into a full list is refused.
     - bench ``resets`` (each reset alone, mid-transfer, access in the first cycle after)
   * - R6
     - In KV-off mode, case analysis stopped the partition's clock gate, so every path into the partition ended at an unclocked check.
     - KV-off holds only ``scan_en`` and the clamp enable, and leaves the clock gate free.
     - sign-off timing of the top in mode ``kvoff``
   * - R7
     - Six macros in one row along the partition's south edge left 12.6 um for two 520-pin channels and the AXI mux.
     - Stage pages in two columns on the partition's west and east edges, pins facing inward; outlier lists and the AXI mux at the south centre.
     - first floorplan and placement of ``kv_core`` (congestion map, picture)
   * - R8
     - The page-table macros filled the band where the clamps were planned, and the 512-bit bus took 78% of the only free layer.
     - The six 256x32 macros stand in an always-on column at the east side, so the band holds no macro.
     - first floorplan of ``calypso_kvc`` (global route overflow, track use)
   * - R9
     - With facing macros, the AXI mux pulled both read buses over one macro on M6.
     - Each kind's read data is selected and registered beside its column.
     - ``kv_core`` global route and its worst paths from the stage pages
   * - R10
     - Every SRAM input misses hold at FF by 22 to 32 ps, and scan adds about 1,600 hold buffers, none of it in the area budget.
     - 3,000 hold cells (300 um2) in the outline. The fourth runs needed 6,575; split by class, the repair was brought to its causes (memories clocked a level up the tree, scan chains kept within each clock gate's branch, port min budgets from the flat run, no margin before the ECO, delay cells), and the budget is now 2,500 (200 um2) against 1,811 measured.
     - fast-corner hold in sign-off at both levels; the hold class report (``make hold-classes``) on the final databases, run record Hold repair by class
   * - R11
     - The plan called the cell counts ceilings, but sign-off fails synthesis only above 1.5 times ``cells``.
     - The plan states the bar, and the size is tracked against the estimate.
     - cell count at first synthesis in the run records

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 30 26

   * - #
     - failing case
     - fix
     - covered by
   * - S1
     - On power-up the partition left reset while ``in_ready`` was still clamped, so it took the beat that the vector unit was holding on the port in every cycle until the clamps opened.
     - The sequencer keeps the partition's ingress stopped through its reset and until the cycle after the clamps open.
     - bench ``power`` (``in_valid`` held high through power-up)
   * - S2
     - A page-table entry needs 33 bits (valid, page, tag, filled) in a 32-bit table. Dropping a tag bit aliases windows 32,768 positions apart.
     - The 1,024 valid bits are always-on flops beside the table, cleared by ``rst_n`` in one cycle.
     - bench ``wrap`` (positions past 1,024 on every head)
   * - S3
     - After ``presetn`` alone, the acknowledge of an access that was waiting for an in-flight entry completed the next transfer.
     - The clk side abandons a waiting access when its synchronized request drops and never acknowledges it.
     - bench ``resets`` (``presetn`` while an access waits)
   * - S4
     - With an empty free list, a lookup stalled with its entry in flight, and a software read of that entry, issued before the release, waited for ever.
     - A lookup that waits for a frame does not hold its entry, and it is repeated after each release.
     - bench ``paging_errors`` (empty free list, read, then release); paging protocol models
   * - S5
     - A rewrite of a filled token that ended in an error response left the token marked filled with mixed data.
     - A same-tag lookup clears the page's tokens in FILLED, and only good responses set them again.
     - bench ``paging_errors`` (error on a rewrite)

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 50 46

   * - #
     - failing case
     - fix
   * - m1
     - A third-largest magnitude of 0.02 gives a subnormal scale, and below 0.0068 the scale is zero.
     - A per-kind exponent bias over APB; the specification states the range.
   * - m2
     - A pool base of 0xE00 makes page 0's burst cross a 4 KB boundary.
     - POOL_BASE[10:0] reads as zero.
   * - m3
     - The sequencer's state after ``rst_n`` was unstated.
     - It resets to OFF.
   * - m4
     - A stage bank whose clock-gate enable is unknown after power-up never sees its reset.
     - Clock-gate enables are forced on during reset.
   * - m5
     - The last page of a decode step waited for the next vector of its kind.
     - Idle close timer and APB flush.
   * - m6
     - A release into a packed free-list word meets a pop of the same word.
     - Read-modify-write with a bypass to the pop.
   * - m7
     - APB invalidates an entry between paging's lookup and its update, and the frame is released twice.
     - Lookup and update are atomic against APB.
   * - m8
     - An AXI error at a wrap left a stale mapping.
     - The tokens stay unfilled and the descriptor carries ERROR.
   * - m9
     - The latency was understated.
     - Corrected in the plan.
   * - m10
     - The bump phase was unstated, so VDD could get two bumps.
     - Power at the bottom-left position: VDD gets 4 and VDD_KV 6.
   * - m11
     - The stock tree clocks a partition late against the top.
     - The partition's clock pin is a sink with its insertion delay; flat timing checks it.
   * - m12
     - The derate on typical-only SRAM views was missing.
     - 10% on the macros.
   * - m13
     - A timing view written with a driving cell on the clock adds 25 ps to every arc.
     - Views are written without it.
   * - m14
     - A chain that ends on a synchronizer's first stage fails the crossing check, and a flow SDC that holds ``scan_en`` gets no shift hold repair.
     - Both are rules of the scan and constraint scripts.
   * - m15
     - ``rst_n`` straight from the port leaves about 470 ps to reach every reset flop.
     - Registered once at entry.
   * - m16
     - VDD has no partition share of the IR-drop limit.
     - Kept at 1.9%, because a level has one limit.
   * - m17
     - Paging reads the table and updates it later, with releases and resets racing it.
     - The page ownership protocol is model-checked before paging's RTL.

Changes after the review
------------------------

The datapath has no global advance signal. Ingress admits a vector that opens a page only while its kind has a free stage page, so the pipeline never stalls (specification, Units). This removes the plan's widest fan-out net and changes no port or memory.

Spare cells and decoupling
--------------------------

The specification's section Spare cells and decoupling was reviewed later against the placement, route and ECO scripts of both levels, the scan and floorplan checks, and the build of both levels with spares and decap in it. The fix column gives what was done about each. The equivalence of the placed ``kv_core`` with its 54 spare flops to its synthesis, the tie nets that repair leaves alone, and the spare flops in the power-down and scan checks were worked through as well and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - SP1
     - The section gives release 1.1's low mark as a change that spares turn into a metal-only one. That ECO added 12 flops and 230 gates, tapped the old nets through new buffers and made the tapped registers and two more LVT. The two clusters of ``apb`` and ``regs`` hold 4 flops and 34 gates, and no metal change swaps a threshold.
     - medium
     - Taken: the example is gone, the section says a change of the low mark's size needs new base layers, and gives each cluster's offer (two flops, twenty gates).
     - specification review
   * - SP2
     - An ECO built like release 1.1's removes every gate left without a load, which takes every spare, since all their outputs are open. The check of the spares reads only the base flow's final database.
     - medium
     - Taken in the specification: a change keeps every other ``spare_*`` cell through any sweep and runs ``make check-spares`` on its own database (``SPARE_KV_DB``, ``SPARE_TOP_DB``). No ECO is in the tree to change.
     - ``make check-spares`` on the ECO database
   * - SP3
     - The clusters do not stay fixed while the other cells spread. No global placement runs after they are drawn, and each is drawn over its anchor register, not beside it. Repair runs on the overlaps, and the legalizer then moves the cells under them (``kv_core`` 4,137 um in total and 10.5 um at most, the top 37.2 um at most). No run without spares gives the displacement to compare.
     - medium
     - Fixed: each cluster is packed into the nearest free box of whole rows and held through the first legalizing (run record Spare cells and decoupling gives the displacement).
     - legalizer displacement in the placement log of both levels
   * - SP4
     - A spare flop that a change uses keeps its scan pins tied, as the section says. It then has a load on its output, so the floorplan and scan checks count it as a scan flop on no chain, and both fail. The new bit is not scanned either, against full scan.
     - medium
     - Taken: a used spare flop is linked into its neighbours' chain by metal and the chain list updated; the checks set aside only idle spares.
     - ``make check-scan`` and the floorplan check on a trial change that uses a spare flop
   * - SP5
     - A used spare flop or gate takes the clock leaf of its nearest registers. Near the APB bridge those can be on ``pclk`` while the mended logic runs on ``clk``, and in ``kv_core`` 64 clock gates split the leaves, so a new bit can land on the wrong clock or behind the wrong gate.
     - medium
     - Taken: the flop joins the leaf that clocks the mended logic's registers, with its clock and gate, and the crossing check and flat timing run after the change.
     - sign-off crossings and ``make check-flat`` after a spare-based change
   * - SP6
     - The run record Spare cells and decoupling that the section cites does not exist, so the decap amount and leakage are given nowhere. The route stage placed 3,419 decap cells (620 um2) in ``kv_core``, and 1,152 (233 um2) and then 1,290 (281 um2) at the top in two runs. In ``kv_core`` that is 13% of the free area left at that point, and the kit has no circuit model of the cells for the leakage.
     - minor
     - Fixed: run records Spare cells and decoupling and Decap cells in simulation.
     - run record Spare cells and decoupling
   * - SP7
     - Decap cells are spacer cells, like fillers, and are left movable. The ECO's legalizer warns on them at both levels and may move them, so the decap does not stay where the route stage put it. In one run of the top it moved three cells by more than 12 rows (a port buffer by 5.8 um) beside 42 decap cells of the pass-through stages. The next run moved none that far.
     - minor
     - Stated in the specification: the decap stays movable and the final layout is what DRC reads; the ECO's displacement is in the run record.
     - ECO log of both levels (legalizer warnings and displacement), DRC after the ECO's route
   * - SP8
     - Sign-off of ``kv_core`` fails its record check on cell area (4,213.8 um2 against 4,086.2 recorded, within 81.7). The 27 clusters alone add 76.5 um2.
     - minor
     - Recorded again in the release run (``--record``).
     - sign-off record check of ``kv_core``
   * - SP9
     - A gap beside a spare is kept free of decap for the change that uses the spare. A metal-only change adds no cells, so the gap serves nothing and gets fillers.
     - minor
     - Fixed: the rule is dropped.
     - none needed
   * - SP10
     - The spare check has not been seen to fail on a bad input. It measures each register to a cluster's centre but sets no bound on a cluster's spread, which is now up to 6.9 um.
     - minor
     - Fixed: sign-off plants a build with half the clusters removed (``spares_half_the_clusters``) and the check fails on a spread above 10 um.
     - ``make check-spares``
   * - SP11
     - Lattice points are said to lie 20 um apart, but neighbours are 40 um apart in Manhattan distance, and 20 um is the radius each one covers. The median move also leaves clusters a few um apart (``spare_freelist_1`` and ``spare_paging_8``, 3.0 um), where one would do.
     - minor
     - Wording corrected. Clusters a few um apart are kept, since each is counted in the share and the merge would move registers' nearest cluster.
     - cluster list of both levels
   * - SP12
     - The cluster list is written by the sign-off check, not by the flow, and gives a count of cells per cluster instead of the cells. A metal-only change needs each spare's name, kind and place.
     - minor
     - Fixed in part: the check of the final database writes ``spares_cells.csv``, one row a spare (cell, cluster, kind, master, place), beside the cluster list; ``make signoff`` runs it.
     - ``make check-spares``

Refusal record
--------------

Release 1.3's STATUS.REFUSED (interface, Refusal record) was reviewed before the metal-only change was drawn on release 1.2's routed top, by an engineer who wrote neither the text nor the register change. The text and the change were read against the register block, the APB bridge, paging and the top's resets, and the change was mapped onto the spare clusters of the routed top. The nets that the mapping taps were found in the routed netlist, and their cones were evaluated against the RTL's expressions on 20,000 random register states with no mismatch. The review itself ran no simulation, timing or proof. The fix column gives what was done about each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - RF1
     - The change sets STATUS[11], but the reference model fails any STATUS read with a bit set above bit 10. The bench refuses a RELEASE into the full list and then reads STATUS, so the regression fails at its first such read, and no test covers REFUSED.
     - medium
     - Fixed: the model keeps REFUSED (set by the register block's refusals, left alone by the bridge's own, possibly set after a transfer dropped by ``presetn``, cleared by a write of bit 11) and checks it on every STATUS read. A bench test and a unit test of the register block cover it, the latter with the refusal in the abort cycle, refusal and clear in one cycle, and a refusal in a reset cycle.
     - bench ``refused`` (seeds 15, 16), ``make check-unit-refused``
   * - RF2
     - The routed netlist has no net named ``bus_ack`` or ``bus_err``. The bridge's capture enable (``c_state`` is WAIT and ``bus_ack``) looks like the answer but leaves out the abort cycle, so a change tapped there would miss the refusal of an abandoned access.
     - medium
     - Fixed: the change taps nets that match the RTL exactly, ``_04748_`` (not ``bus_ack``) and ``_11151_`` (``bus_err``) among them, and the script stops if a tap's driver is not the one of release 1.2. Copies of the reset, of ``bus_write`` and of ``bus_wdata[11]`` are found by query behind their buffers.
     - equivalence of the ECO's netlist to the patched synthesis
   * - RF3
     - Whether one cluster can build the bit. The spare flop has QN only and no reset, so the reset and the hold both go into D.
     - minor
     - One cluster suffices, and the change keeps the flag at QN (D is the next flag inverted), which takes five cells of ``spare_regs_1``: an inverter, a NAND2, an AOI22, an OR2 and the flop. The read bit's AND2 and AO22 come from ``spare_apb_1`` beside the response register, as proposed, since a round trip through ``spare_regs_1`` left the ``pclk`` to ``clk`` bound of that path 0.3 ps of slack at layout.
     - timing of the ECO's database
   * - RF4
     - The flow could not take a metal-only change: the spare check fails any used cluster, the top's ECO stage repairs and moves cells, and equivalence is proved for ``kv_core`` alone.
     - medium
     - Fixed: a stage of its own reconnects pins and routes only the touched nets, holding every other wire, and a route diff holds it to those nets and to M1 to M4. The spare check reads the list of used spares and checks them like other cells. Sign-off's equivalence of the ECO's configuration, and a proof of our own, compare the top with the patched synthesis.
     - ``make check-spares`` on the ECO's database, sign-off ``equiv`` and ``frozen``
   * - RF5
     - Clock, scan and supply of the used flop, whose pins sit on the tie net.
     - minor
     - The flop takes ``clknet_leaf_38_clk``, the leaf of the register block's nearby registers, their scan enable, and follows ``idle_cycles_q[9]`` in chain 35, which grows from 456 to 457 flops. ``spare_regs_1`` is a top cluster on VDD.
     - scan, floorplan and flat timing checks on the ECO's netlist
   * - RF6
     - Read data of STATUS during a write. The bridge captures and shows the response of a write, so a read term without ``bus_write`` would show REFUSED during a STATUS write.
     - minor
     - The read term keeps not ``bus_write``.
     - equivalence of the ECO's netlist
   * - RF7
     - The text said that transfers cut by ``rst_n`` end with ``apb_slverr`` in their first cycle and never reach the register block. A cut transfer ends only when the bridge sees the ``clk`` side go down, and may have run in the register block before.
     - minor
     - Reworded.
     - text review
   * - RF8
     - The abandoned access: "RELEASE" there means a RELEASE write, the answer can also come in the wait cycle in which the request has fallen, and APB sees ``apb_slverr`` at once.
     - minor
     - Reworded in the text and in the register block's comment. The behaviour stays: a refused abandoned access had no effect, and REFUSED is its only record.
     - unit test (abandoned access)
   * - RF9
     - The row "refusal in the first ``clk`` cycle after ``rst_n`` ends" said that the refusal sets REFUSED. The register block takes ``rst_n`` through a register, and no access reaches it then.
     - minor
     - Reworded: the case does not arise at the ports, and the reset wins in every cycle in which the block's reset is asserted.
     - unit test (reset in a refusal's cycle)
   * - RF10
     - The row "refusal in the first ``clk`` cycle after ``presetn`` ends" gave a wrong reason. ``presetn`` reaches the ``clk`` side by dropping the request, and no refusal falls in that cycle.
     - minor
     - Reworded.
     - text review
   * - RF11
     - Software that cannot see ``apb_slverr`` cannot see the bridge's own refusals either, so a posted write before INIT_DONE or during ``presetn`` is lost without a record.
     - minor
     - The text now tells such software to read INIT_DONE first and to post nothing during ``presetn``.
     - text review
   * - RF12
     - Whether "answered with an error" catches exactly the refusals. The error line is high whenever the held address is unlisted, even with no request.
     - none
     - None needed: the change gates the error with ``bus_ack``, which carries ``bus_req``. The text now says that a read of RELEASE is not refused.
     - unit test (error without an answer)
   * - RF13
     - Refusal and a clear of REFUSED in one cycle.
     - none
     - None needed. The two cannot meet at the ports, so the bench cannot tell a mutant that lets the clear win. The unit test shows the rule by forcing the block's error output during a clearing write, and catches that mutant.
     - unit test
   * - RF14
     - X and reset: the spare flop and the held APB address have no reset.
     - none
     - None needed: D is the reset value whenever the registered ``rst_n`` is low, and ``bus_ack`` is 0 until the first transfer.
     - reset check on the ECO's netlist

Power recovery
--------------

Release 1.4's measures for power at the workload (specification, Power at the workload, with the changed paragraphs of Memories and Page table) were reviewed in the work tree by an engineer who wrote none of them. The tree moved during the review: the tree step's pass-through part was rewritten to give the first stage a tree of its own, the memory aim went from 25 to 40 ps and its reach from 60 um to any distance, the memory gates of one net came to share a buffer, and egress gained gated queue entries. The rows refer to the last state read. The RTL changes were read against the modules around them, the interface, the rest of the specification and the locked bench's workload, and the tree step against the floorplans, the scan scripts, the constraints, the kit's Liberty and LEF and the run records. We ran ``make unit-tests`` (11 of 11 passed) and three benches of our own under ``/var/cache/review``, which drive release 1.3's RTL and the new RTL side by side and compare every output in every cycle. They cover the rotation lanes (random key, value and marker beats with resets, 200,000 cycles), paging with its page table and free list (random lookups, completions and table accesses with aborts, descriptor back-pressure and resets, 400,000 cycles) and egress (random inputs, 300,000 cycles). None showed a difference, and each failed on a planted mutant. The egress bench differs only when ``close_valid`` or ``pg_rsp_valid`` is high while ``kv_core`` is in reset, since the new gates then open every entry, and every entry is written again before it is read. Synthesis, layout, timing, power, gate-level simulation and the bench's workload were not run, so the timing and power figures below are worked from the Liberty tables, the platform's wire RC and the run records, and are estimates. We found no fault in the function at the ports or registers (resets, power-up, APB table accesses, descriptor back-pressure, a value vector after a key vector, markers), in the reset of the gated banks, in scan (every new gate takes ``scan_en`` as its test enable, and the chains keep each gate's flops together), in the supplies and isolation (every new cell is on its own level's supply and nothing new crosses the boundary), or at ``desc_ready``, which stays off the queue gate's enable. These estimates follow from the record's figures: 14.8 mW for the memory gates in ``kv_core`` and 17.5 mW at the top, 1.0 mW for the scaled every-cycle figures, 1.3 mW for the valid bits, 0.2 mW for the last four rotation slots (0.47 mW x 0.45 / 0.90) and 0.4 mW for paging's banks (of 0.48 mW). The 0.5 mW of operand isolation cannot be checked from the record's unit totals.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - PW1
     - A memory gate's enable is the memory's own ``ce_in``, but the gate is clocked ahead of the memory by its own delay. At SS an ``ICGx4`` driving the 25 fF clock pin takes 52 to 59 ps behind a 20 to 40 ps edge, and its enable needs about 45 to 60 ps of setup against the memory's 50 ps (kit Liberty), so the enable has about 55 ps less slack than ``ce_in`` at the memory. The aim in ``flow/cts.tcl`` keeps 15 ps of setup at the memory's pins only (``memory_setup_kept``), which leaves the enable about 40 ps short. For the stage pages ``ce_in`` comes from ``m_axi_wready`` through ``beat_sent``, ``beat_room``, ``residue_read`` and ``sp_ce``, the path that bound ``kv_core`` in release 1.2 (run record Closure of the release 1.2 layouts). A stage page had only 26 ps of setup after the tree (run record Hold repair by class), so its enable misses by about 29 ps even where the memory stays with its registers. The cost given in the specification, that the enable meets setup at the gate like ``ce_in`` at the memory, does not hold.
     - serious
     - Fixed in part: the aim now counts the setup slack at the gate's enable pin as well as at the memory's inputs (``flow/cts.tcl``), so a stage page whose enable has no setup to spare stays with its registers. The stage pages' gates still take ``ce_in``, which follows ``m_axi_wready``, since a wider enable would clock a memory without an access, which the gating check forbids. The cost column now says that the enable is timed against the gate's own clock. The review proposed: limit the aim by the slack at the gate's enable pin, read after the gate is hung, and keep 15 ps there. Enable the stage pages' gates from registered state without ``m_axi_wready`` (``data_active`` and not ``data_outlier`` with the page decode, or the packer's write). That is a superset of ``ce_in``, which still goes to the macro, and the read data is sampled only after ``ce_in``, but the gating check must then accept those edges. Otherwise leave the stage pages ungated. State the enable's setup in the cost column.
     - ``kv_core``'s setup at SS at ``g_stage[*].u_page.u_gate`` after the tree and at sign-off, ``make check-gating``
   * - PW2
     - Operand isolation (``key_data = data_q[4] & key_q[4]``) puts an AND gate between the stage-4 data bank and each lane's four multipliers. That is the path that synthesis found worst (``u_rotate...yc_product``, ``kv_core`` met by 3 ps, run record First synthesis), and rotation-lane paths are among ``kv_core``'s five worst at sign-off, about 15 ps (run record Closure of the release 1.2 layouts). An ``AND2x2`` at SS takes 35 to 70 ps into the 3 to 12 fF of a bit's partial products. ``key_q[4]`` alone now drives 64 AND inputs and two gate enables, so it needs a buffer tree. The path grows by roughly 40 ps or more against some 15 ps of slack, which the cost column's "one gate delay" does not show.
     - medium
     - Left as it is: in the work tree's sign-off of the release 1.4 layouts ``kv_core``'s worst setup path (5.2 ps, short of the goal of 10 ps) runs from ``m_axi_wready`` into egress and not through the products, whose own slack was not read, so the operand bank, 128 flops more, was not added. The review proposed: isolate with a register instead of a gate. A 64-bit operand bank at stage 4, loaded on key beats alone (``key_clk[3]``), holds the last key through value beats and feeds the multipliers straight from its flops. The present stage-4 bank then loads on other beats only, like stages 5 to 8. Keep the AND gates on the phase side (position and pair), which feed a register or the frequency table.
     - setup at ``u_rotate.g_pair[*].u_pair.*_product`` in synthesis and at ``kv_core``'s sign-off, ``make check-unit-rotate``
   * - PW3
     - The pass-through step hangs the stage's new root straight on the clock port's net and only then reads ``register_mean``. The mean then counts the 512 stage flops at about 60 to 80 ps (three buffers from the port) against the other registers' 220 to 245 ps at SS, so it comes out 26 to 35 ps early (512 of 2,733 registers). The stage is then aimed at that mean less ``pass_early`` (34 ps in the last state read, where the specification says 30), about 60 to 69 ps before the other registers. Afterwards the top's mean lies 9 to 11 ps earlier than when the partition's gate was aimed, so ``kv_core`` lags by about 20 ps instead of 10, and the flat mean lies about 2 ps after the other registers. The stage then sits about 60 to 68 ps before the flat mean, past the 45.4 ps that the clock check allows on port registers, while the log line reads about -34 ps because it uses the biased mean. With the mean read first, 34 ps and the window that ``aim_clock`` accepts (3 ps late to 8 ps early) would still put the stage's latest flop about 35 to 45 ps before the flat mean and the rest of the stage earlier, and an earlier try of the same move reached 54.7 ps (run record Hold repair by class). The shift of the top's mean also moves the reference pin of every top port budget, so the top delivers and needs ``kv_core``'s ingress and AXI signals about 10 ps earlier against ``kv_core``'s clock, the whole 10 ps margin of its sign-off budgets.
     - serious
     - Fixed: the mean is read before the stage is moved, the partition's gate is aimed after the pass-through, and the step stops if a stage flop lies more than 42 ps before the mean at SS. The script and the specification give one aim (40 ps before the mean read beforehand), and sign-off's clock check holds the port registers to 45.45 ps at every corner. The review proposed: read the mean before the stage is rebuilt, or without its flops. Aim the stage's earliest flop no more than about 30 ps before the expected flat mean, which is a ``pass_early`` of about 20 ps with ``kv_core`` 10 ps after the top. Aim the partition's gate after the pass step, and stop the step if a stage flop lies more than 35 ps from the final mean. Give the specification and the script one value.
     - ``make check-flat`` (port registers against the flat mean at SS and FF, ``kv_core``'s budgets), the step's log line against the final mean
   * - PW4
     - The targets give ``kv_core`` 9.3 mW of logic. Release 1.3 drew 10.11 mW, and the table's measures on ``kv_core``'s logic save 0.5 + 0.2 = 0.7 mW, which leaves 9.41 mW. The memory gates save macro power, and their effect on logic is small and of either sign. Release 1.3's six memory clock buffers (some 28 fF each, switched in 88% of cycles, about 0.09 mW) give way to the gates, a shared ``BUFx12f`` for each group of gates on one net and up to three aim pads a group, and the slot and egress gates add clock pins of their own. Even if the memory gates took the whole 0.09 mW off, ``kv_core``'s logic would stay at 9.32 mW or more by the plan's own figures, over its target.
     - medium
     - Fixed: egress's page queue was gated as well (8 gates on 188 flops that load once a page), and ``kv_core``'s logic measured 9.03 mW against its goal of 9.3 mW in the work tree's sign-off of the release 1.4 layouts. The review proposed: find a further 0.1 to 0.2 mW of ``kv_core`` logic (the record's larger shares are the rotation slots at 1.59 mW and the quantizer at 0.83 mW) or state the shortfall. Give each level's logic after the measures in the section.
     - ``kv_core``'s sign-off power with ``scripts/power_record.py``, logic column
   * - PW5
     - The tree step sets each memory gate 1.0 um from its macro, inside the 2 um keep-out that both floorplans draw and in which the tap step cuts the rows, so the legalizer decides where the gate goes. At the top the memories of a row stand across 4.5 um channels, which leave 0.5 um between the two halos, less than an ``ICGx4``'s 1.134 um, so no top gate can stay where it is set. The lower row's gates find rows in the 8.64 um gap about 3 um from their pins. The upper row (``g_bank[1]`` to ``g_bank[3]``, run record Top placement: the memory column) has its clock pins 0.58 um below the core's top edge and no rows beside the column, so its gates go 12 to 27 um west into the north strip or about 45 um south. Their gated clocks then run across the column on their own, where the specification says that the gates are placed beside the memories' clock pins.
     - minor
     - Left: the legalizer places the gates, and the top's upper row keeps its gates in the north strip. The gated clock's wire is timed with the rest of the tree, and the memory class of ``make hold-classes`` shows its cost. The review proposed: place each gate on the nearest free site outside the keep-out, with the halo read from the floorplan, and report its distance from the pin. At the top, give the upper row's gates sites in the gap between the rows, or turn the upper row so that its clock pins face the gap.
     - the floorplan check's keep-outs on the tree stage's and the final database (``make check-kv_core`` and ``make check-calypso_kvc`` read only the placement), a distance line for each gate in the tree step's log
   * - PW6
     - For memory gates ``aim_clock`` takes any net of the tree at any distance (``memory_reach`` 1e6 in the last state read, 150 um before), whose driver's arrival plus the delay measured on the old net lands latest under the target, whatever its distance. A net 100 um away adds about 17 fF and 1.9 kohm of M5 (platform RC, 19.3 ohm/um and 0.172 fF/um), some 20 to 30 ps that the choice does not see. The guard undoes a move only when it lands further from the target than before, and pads only add delay, so a memory can end 20 to 30 ps after its aim, which is a ps of hold at its inputs for each ps. The chosen buffer, often a leaf buffer, takes the wire as extra load and delays its own registers.
     - minor
     - Fixed in part: a move that lands further from the aim than before is undone with its pads. The reach stays open, because the top's memory column has no tree net near it that is early enough; the memories' hold cells are counted in ``make hold-classes``. The review proposed: rank the nets by arrival with an estimate of the new wire, prefer the nearest within a few ps, keep the reach near 30 um, and accept a move only if the memory lands within 5 ps of its aim and the registers on the chosen net move by less than 2 ps.
     - the tree step's log, memory hold cells in ``make hold-classes``
   * - PW7
     - The section and the work tree disagree. The memory gates aim 25 ps before the mean in the text and 40 ps in the script (``memory_early``), and the pass-through 30 and 34 ps (``pass_early``). The cost "12 gates of 1.1 um2" is wrong, since an ``ICGx4`` is 1.134 by 0.27 um, 0.31 um2. The Test section still gives ``kv_core`` 64 gates besides the KV clock gate and the top none, while the tree adds four slot gates, eight egress queue gates and six memory gates in ``kv_core``, and 39 bank gates and six memory gates at the top, behind which 1,380 of the top's flops now sit.
     - minor
     - Fixed: one value for each aim in the specification and the script, the gate's area as 0.31 um2, and the Test section brought up to date with both levels' gates. The review proposed: one value for each aim in the text and the script, the area as 0.31 um2, and the Test section brought up to date with both levels' gates.
     - text review

Speed grades
------------

Release 1.5's plan for the 1.2 GHz grade (specification, Speed grades, in its first form, with the fixes still planned) was reviewed before any RTL change by an engineer who wrote none of it. The review's own words follow; the fix column gives what was done about each finding.

We reviewed the plan against the timing record (Timing of release 1.4 at 1.2 GHz), the RTL of both levels, the locked bench and the unit benches, the interface document, the specification's sections on Sequence, Resets, Throughput and latency, Power at the workload and Test, the constraints of both grades with ``constraints/grade.tcl``, the sign-off configurations and limits of both grades, and the layout scripts (clock tree, abstract and hand-off steps). We ran the unit tests ``rotate``, ``egress``, ``paging`` and ``kv-clock`` on the RTL, and all four passed. We also ran the egress unit bench on two changed copies of ``kvc_egress.v`` in a scratch folder, to see the two forms of fix 3 (SG3). We did not run synthesis, the layouts, sign-off, the flat check or the full bench, so every timing and power figure below is an estimate from the record and the power record.

Grade 1g1 gives release 1.4's constraints exactly. The period is 909 ps, the port budgets are 410, 500, 450 and 500 ps, the APB crossing bound is 909 ps in func, kvoff and shift, and kv_core reads its 1.4 budget files. Grade 1g2 matches the 1.2 GHz limits (833 ps, 376, 459, 413 and 459 ps, with APB and shift at 4 ns and the memories at 4.4 and 2.2 mW). We found no fault in fix 5 or fix 8. We also found none in these claims: ``rotate_slots`` carries a longer ``ROT_LAT`` (its five bits count to 31), egress's ``pages_out`` keeps ``kv_idle`` low while any W beat is held, and fix 4 leaves the power sequence unchanged. The partition's reset is still the AND with the sequencer's ``reset_n``, the clock gate is still forced on by the registered ``rst_n``, and the unit test's 16 and 4 edges in reset still hold. The clock tree step aims each memory gate from its enable's slack, so it follows the new period by itself.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - SG1
     - Fix 4 moves kv_core's ``rst_n`` pin, but kv_core's budgets stay where release 1.4 put it. In the flat run ``rst_n_q`` launches at 320.7 ps and the pin sees the reset 424.5 ps after kv_core's mean (about 664 ps absolute), so about 340 ps go through the top's reset tree and the AND. A flop beside the pin brings the pin to roughly 100 to 150 ps at SS, and to roughly 25 to 40 ps at FF instead of about 114. Fix 7 still lays kv_core out with ``rst_n`` at 445 ps max (release 1.4's flat run plus 20 ps, now in ``kv_core.flow.sdc``) and 102 ps min. So its repair works on the reset paths that fix 4 removes (-41.5 ps at the start) and adds no hold margin for the earlier reset. The flat check then fails at ``rst_n`` min at both grades, because the top delivers before kv_core's min budget of 100 ps (1g1) and 104 ps (1g2).
     - serious
     - Left, since fix 4 was not taken: with kv_core's clock aimed by its registers' mean, its reset budget is 303 ps late and 90 ps early at 1.2 GHz (435 and 104 on release 1.4's layouts). kv_core's layout keeps the reset budgets of release 1.4's flat run at 833 ps plus 20 ps, which are later than the new ones, and both grades' sign-off budgets were derived again from the new layouts' flat runs. The review proposed: plan kv_core's ``rst_n`` budgets from fix 4's register, which is placed beside the partition's pin (clock-to-output, the AND and a short wire, plus 20 ps late and less 10 ps early). Write them into ``kv_core_1g2.layout_budgets.sdc`` and ``kv_core.layout_min_budgets.sdc`` before kv_core's layout. After the new layouts, derive the sign-off budgets of both grades again (``kv_core.budgets.*`` as well as ``kv_core_1g2.*``) and sign kv_core off at both. The Resets section must say that ``rst_n`` now has two registers on the same edge.
     - flat check at 1g1 and 1g2, SS and FF (budget comparison at ``rst_n``); kv_core sign-off at both grades (setup at the reset endpoints, hold at FF); ``check-unit-kv-clock``; power-down run on the netlists
   * - SG2
     - Fix 1 splits "stages that still bind" and gives no count or cost, and the 1.1 GHz logic power of the one layout has little room. With the AND gone, the record still shows five stage paths 24.6 to 41.1 ps short (products, phase multiply, sums, normalization and rounding), and 34.6 to 51.1 ps with the 10 ps goal. Split one by one, that is five or more added stages (``ROT_LAT`` 14 or more). Each added stage needs 98 slot flops (64 data, 32 tag, valid and key), which load on nine beats in ten at the workload. That is about 0.18 mW a stage at the power record's 1.8 uW a slot flop, before the key path's own registers (the product stage alone holds 228 bits for both pairs). kv_core's logic was 8.90 mW against the 9.3 mW goal at 909 ps, so about two stages use the whole margin, and the layout at 833 ps adds sizing on top. The section's line that the power cost is "the added flops behind their gates, which load only with the data they hold" does not hold for slot registers.
     - serious
     - Left: fix 1 was built (``ROT_LAT`` 11, 1,180 flops) and measured at synthesis level, and not taken, since the layouts synthesized at 833 ps met the grade with release 1.4's RTL (rotation lanes +29.5 ps flat) and no added flop. The review proposed: spread the lane's logic over ``ROT_LAT`` = 10, since the excess summed over the nine stages (at most about 0.5 ns) is less than one stage of 700 ps. Place the cuts by delay instead of splitting every failing stage. Make stage 4's own data bank load on value and marker beats only, as slots 5 to 8 do, so that the new key operand bank costs about nothing. State in the section the added flops and the estimated power at 1.1 GHz of each fix against the 0.40 mW of kv_core and the 1.11 mW of the top.
     - ``check-unit-rotate`` and ``check-unit-gating-rotate`` at the new ``ROT_LAT``; kv_core sign-off power at 1g1 (logic at most 9.3 mW) and the power record of the new layouts; bench ``workload`` (32 cycles a vector)
   * - SG3
     - Fix 3 names three designs that behave differently at the port. Egress holds three beats from read to W (read register, W register, skid), and it keeps a beat a cycle only because ``beat_room`` counts the beat that leaves in the same cycle. If the read enable comes from registered state alone, a read at cycle *c* needs at most two reads in *c*-3 to *c*-1, so W drops to three beats in four. On a copy with this change the egress unit bench found 912 gaps inside residue bursts and took 20,324 cycles for 300 pages instead of 18,317. A copy that changed ``beat_room`` but not ``start_if_sent`` stalled after 5 pages. The "registered ready with a skid buffer" form needs a fourth 256-bit beat slot (about 300 flops, 0.4 mW by the section Power at the workload), which is kv_core's whole logic margin at 1.1 GHz. A registered ``m_axi_wready`` used as the handshake would break the AXI rule.
     - medium
     - Left: fix 3 was built as a second skid register (279 flops, the B channel registered) and not taken, since the stage pages have +20.1 ps at kv_core alone and +35.3 ps flat on the new layouts. The late select that the review proposed was not built. The review proposed: form ``sp_ce`` (and so ``page_ce``, the memory's ``ce_in`` and its gate's enable) twice from registers, once for a beat sent and once for none, and let ``m_axi_wready`` pick between them last, as ``beats_staged`` already does. This adds no flop and keeps every port cycle. On a copy the egress unit bench gave the same run as the release RTL (18,317 cycles, same counts). Each memory is still clocked only on an access.
     - ``check-unit-egress`` (no gaps in residue bursts); equivalence of egress against release 1.4 (no register changes); ``check-gating``; kv_core_1g2 sign-off at ``m_axi_wready`` and the stage pages' enables
   * - SG4
     - The record's ``in_ready`` path has no fix in the list. The path runs from ``clamp_open`` through the OR with ``scan_en`` and the buffer tree of 401 clamps to the port, with 350.7 ps of cells in 12 levels. It has +3.8 ps flat and -4.5 ps at the top alone, so it fails the 10 ps goal. The obvious RTL remedy, a copy of ``clamp_open`` for ``in_ready``, breaks the other level's views. The kvoff case on ``u_seq.clamp_open*`` would catch the copy, but its value of 1 is right only for a QN output. The UPF names one isolation net (QN of ``clamp_open`` in the hand-off set), which would no longer control the ``in_ready`` clamp. The power-down check also expects exactly one ``clamp_open`` flop.
     - medium
     - Fixed by the layout at 833 ps: ``in_ready`` has +68.4 ps flat at 833 ps on the first 1.2 GHz layouts, and the top's worst port path +47.3 ps on the final ones, with the register and its net as they were. The review proposed: list ``in_ready`` under Where the time goes with its remedy in the layout. The ``in_ready`` clamp gets its own branch from the one ``clamp_open`` register, with a buffer at the root of the clamp enable's tree and the AND placed by the port. The register and its net stay as they are.
     - calypso_kvc_1g2 sign-off (``in_ready`` at least +10 ps); sign-off in kvoff; ``check-handoff-upf``; power-down run on the netlists
   * - SG5
     - Three more paths of the record are left without a fix. First, ingress ``in_pos[11]`` to ``main_match`` has +2.8 ps at kv_core alone, which fails the 10 ps goal. Second, the compress merge (``top1_value`` to ``top3_value``) has +16.4 ps flat, and kv_core alone may read up to 10 ps lower. That path is a one-cycle loop by design, so no stage can be added to it. Third, the top's sign-off reads kv_core's timing view with a minimum period of 886 ps (-53), and this clears only when every internal path of kv_core, the merge loop included, fits in 833 ps and the view is written again from the new layout.
     - medium
     - Fixed by the layout at 833 ps: at kv_core alone ingress has +44.7 ps and the compress merge +56.7 ps on the final layouts, and the top's sign-off reads kv_core's minimum period from the new view within 833 ps (sign-off ``slack`` passes). The review proposed: name all three in the section with their remedies. ``in_pos`` takes sizing at the 1g2 budgets, or else the match is formed apart for the port beat and the skid beat and selected by ``skid_valid`` last. The merge loop is allowed sizing and SLVT under fix 8 by name. kv_core's views (``make abstract``) are written from its new layout before the top's layout and sign-off.
     - kv_core_1g2 sign-off (ingress and compress at least +10 ps); calypso_kvc_1g2 sign-off (kv_core's minimum period at most 833 ps); flat check at 1g2
   * - SG6
     - Fix 2 says the table's write gains a cycle that "the handshakes with kv_core and the descriptor carry", and that a read in the next cycle is checked against the registered write. Paging settles for a cycle (``S_SETTLE``), and ``index_q`` holds from one pick to the next. A write registered in ``S_WRITE`` therefore lands in ``S_SETTLE``, two cycles before the next operation reads in ``S_READ``, and the valid bits are sampled at the end of ``S_READ`` as well. No read ever meets the pending write, and no ``pg_*`` or ``tbl_*`` answer needs to move. If an answer moves anyway, it shifts kv_core's ``pg_*`` budgets too. The bypass is dead logic and puts a 32-bit mux on the row path (``row_tag``, ``evict``, ``new_row``) that the fix shortens.
     - minor
     - Left, since fix 2 was not taken (built with 109 flops and no moved handshake, as the review proposed; paging has +14.6 ps flat on the new layouts). The review proposed: register ``new_row``, the write enable, ``valid_write`` and ``valid_value`` in ``S_WRITE`` and write in ``S_SETTLE`` from ``index_q``, with no bypass and no copy of the index (about 35 flops). Keep the free list's pop and push and ``pg_req_ready``, ``pg_rsp_valid``, ``pg_cpl_ready`` and ``tbl_ack`` in their cycles, since FREE_COUNT's cycle is part of the interface (FREE_LOW). The registered write enables must be low after reset.
     - ``check-unit-paging`` (its cycle model, initialization in 256 to 270 cycles); ``check-unit-gating-page-table``; ``check-xprop``; bench ``wrap``, ``paging_errors`` and ``low_mark`` at both periods
   * - SG7
     - Files outside the locked bench fix the old structure. ``kvc_rotate_tb.sv`` and ``tb_gating_rotate.sv`` hold ``ROT_LAT`` = 9 and expect that latency exactly, and the gating bench models data gates on slots 5 to 8 only. The Test section counts 82 gates in kv_core (4 of them on the last four slots), and its table lists the flops of each chain. Fixes 1, 2 and 4 change all of these.
     - minor
     - Not applicable: no RTL changed, so ``ROT_LAT``, the unit benches and the Test section's counts stand. The review proposed: change the unit benches with the RTL of fix 1, with the latency taken from the design and the operand bank's gate in the model, and see each fail once on the old latency. Update the Test section's gate and chain counts and the latency table.
     - ``check-unit-rotate``; ``check-unit-gating-rotate``; ``check-scan`` (new flops on chains, none on a synchronizer's first stage)
   * - SG8
     - The section says one layout, GDS and netlist are signed off at both grades. The hand-off writes its constraint set (func, kvoff and shift) at 1g1 only, since those sessions set no grade, so the 1.2 GHz product gets no constraints that match its sign-off.
     - minor
     - Fixed: the hand-off set gains the 1.2 GHz constraints of each mode, each read back on the final netlist. The review proposed: write and check the hand-off constraint set at both grades.
     - ``check-handoff-sdc`` at both grades
   * - SG9
     - Fix 6 keeps the clock plan unchanged, including the pass-through stage's 30 ps aim. That aim was chosen to stay within 45.45 ps (5% of 909), and at 833 ps the window is 41.65 ps. The record puts the stage 34.7 ps early, while the clock tree step notes that repair and routing moved it by about 10 ps in an earlier build.
     - minor
     - Fixed in the clock plan: the new layouts first put the stage 49.8 ps before the flat mean at SS, since kv_core's lag moves the flat mean later; the stage is now aimed 20 ps before the top's mean and kv_core 5 ps after it, which left it 27.3 ps before the flat mean. The section Power at the workload keeps its 45 ps, the 1.1 GHz window. The review proposed: check the stage's offset against 41.65 ps after the new layout, and lower the aim only if it does not hold, since each ps later costs delay cells on 512 bits. Correct the 45 ps in the section Power at the workload to the window of each grade.
     - flat check at 1g2 (clock window); calypso_kvc_1g2 sign-off clocks check

Decode throughput repair
------------------------

The repair of the decode rate (specification, Units and Memories: four page slots a kind, the outlier ring, the stage page's port given to the row write, an eight-entry page queue, and the idle timer's restart) was reviewed by an engineer who wrote none of it, after the RTL was written and had passed the locked bench and before its layout. The review worked the ring, the slots, the shared stage page, the queue, power-down, the idle timer and the rate in other orders, and ran the locked bench (14 runs pass) and a differential bench outside the project's tests that drives release 1.5's kv_core and the repaired one with the same vectors in 14 orders, each at full rate and with the fabric stalled at 3 to 6 seeds, and compares their lookups, AW and W streams. No ring entry was overwritten before its read, no slot was reused while it drained, and no stage page was written and read in one cycle. Decode with the keys first, runs of two, alternating kinds, prefill, pages of 2, 4, 8 and 16 tokens and one kind at a time all ran at 32.000 cycles a vector, and random mixed page lengths at 32.012.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DT1
     - A vector that extends its page now also waits at beat 0 while its kind has 32 ring tokens in use, which happens when closed pages of 17 or more tokens wait for a stalled fabric. The idle timer runs on while it waits, and the close marker goes out ahead of it, so the page splits although the port saw no gap (pages of 8, 16 and 12 tokens of one kind, IDLE 50, AXI stalled 1,200 cycles of every 1,500: 79 pages against release 1.5's 60, window 2 sent as 8 and 4 tokens instead of 12). Data is not lost.
     - medium
     - Fixed. A vector that waits at its first beat, for a ring token or a page, holds its kind's idle timer as its beats do, and a gap at the port still closes the page after IDLE + 2 cycles (specification, Details of operation).
     - unit test ``ingress-ring-wait`` (37 errors on the ingress of commit b19fe4d)
   * - DT2
     - Each kind's 16-token page followed at once by one-token pages of its other seven heads, keys then values, six times: 34.36 cycles a vector over vectors 16 to 276 (release 1.5: 38.76). Egress drains in close order, so the one-token pages wait behind the long page's 64-entry outlier burst, and the fifth page of the kind waits for a slot about 51 cycles a round. The switch from prefill to decode loses 101 cycles once.
     - medium
     - Fixed. Stage rows belong to ring places, so a page needs no slot, and pages are counted over both kinds until their outlier burst starts, within egress's queue of eight (specification, Units and Memories). Freeing a slot at the outlier burst alone had given 33.1 on a copy.
     - bench ``decode`` (34.174 on commit b19fe4d, 32.000 now); unit test ``kv-core-rate``
   * - DT3
     - The specification's Test section still counted 5,850 flops in kv_core and 177 to 183 flops a chain, and Power at the workload 188 flops and 8 gates in egress's queue; the change adds 294 flops (egress 246, packer 34, ingress 14).
     - low
     - Fixed: 6,144 flops, 32 chains of 192, 424 flops and 16 gates in the queue.
     - ``check-scan``; ``check-gating``

Stage rows by ring place
------------------------

The fix of DT1 and DT2 (specification, Units and Memories: stage rows by ring place, pages counted over both kinds until their outlier burst starts, the idle timer held by a waiting vector, and egress's W-ready paths formed for a beat sent and for none) was reviewed by an engineer who wrote none of it, on the RTL before its layout. The review worked ring overwrite, the egress queue's bound, the stage pages' port and read alignment, ``kv_idle``, the idle timer and the rate, with a copy of the top-level bench that adds probes of every ring place, the queue, the ports and ``kv_idle``, and with a ``kv_core`` stress bench (280 seeds with random AXI stalls, paging delays, gaps, IDLE, flushes and power-down). Five mutants of the change were each caught by the probe meant for it. No token was overwritten before its reads, the queue never took a ninth page, no stage page was written and read in one cycle, and ``kv_idle`` never rose with work in flight. Every order tried at full rate with an ideal fabric ran at 32.000 cycles a vector, and with the idle timer or flushes at full rate the cycles with ``in_ready`` low never outnumbered the close markers. An exhaustive comparison over all 2^26 inputs found egress's new forms of the held-beat count, the last-beat flags and the read enables equal to the earlier ones.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - RP1
     - The unit benches of ingress, the packer and egress did not build on the change (removed ports) and modelled four pages a kind, and the ingress idle test passed with or without the timer's hold.
     - major for the tests
     - Fixed with the change: the five benches follow the ring addressing and the shared page limit, and the new ``ingress-ring-wait`` test fails on the earlier ingress (the review worked from the RTL alone).
     - ``make unit-tests``
   * - RP2
     - Two comments still spoke of slots, and egress's header had an unwrapped line.
     - trivial
     - Fixed in commit 3bda72c; the netlist is unchanged.
     - --
   * - RP3
     - Not a fault: two 15-token pages of the two kinds interleaved vector by vector, then one-token pages alternating kinds, brings the page count to all eight without a stall. About 15 more cycles of egress delay would have cost one.
     - note
     - The specification's Throughput and latency gives the margin, and the order is part of ``kv-core-rate``.
     - ``make check-unit-kv-core-rate``
