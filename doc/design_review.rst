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
