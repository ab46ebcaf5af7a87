kv_core: first routed pass and sign-off
=======================================

kv_core was taken from its placement through the clock tree, routing, fill and a hold and port-buffer ECO to
GDS (``make gds abstract``), and signed off three times. Each run found one kind of fault that the flow had
left, and the fix went into the stage that made it.

Clock tree
----------

The tree is built on M5 estimates (19 ohm/um rather than the platform's 51) from a BUFx12f root, with skew
bounded to 30 ps. The six memories' clock pins come off the net while it is built and are then hung on the
register tree: each gets a copy of the leaf buffer of its nearest registers, on the same net. Hung directly on
that leaf, a page was clocked 50 ps after the registers and hold repair added 1,242 buffers. With the copy it
is about 20 ps after them at SS, and 745 buffers were added.

::

    [INFO CTS-0901]  Latency 174.1 - 181.5 ps, skew 7.4 ps, largest slew at a register 60.2 ps, wire 7074 um
    memory clock g_stage\[3\].u_page.u_ram beside clkbuf_leaf_93_clk, 12.9 um from a register

Routing
-------

The first detailed route left 5 markers on M4, all at the seam where the stacked pages abutted:

::

    Violations left: 3 Metal Spacing on M4, 1 Lef58SpacingEndOfLine on M4, 1 Short on M4.
      4 at ( 33.69 61.78 ) - ( 33.79 61.87 ): pins or wires hemmed in by obstructions or supply wires

The lower page of each stack now stands four rows (1.08 um) lower, and the route closes with no marker. The
global router ends 13 to 32 gcell edges over the capacity left by the 0.3 adjustment, all with free tracks,
at the south edge where the scan inputs meet the AXI pins; detailed routing finds nothing there.

Hold repair on global-route estimates left the memories' write data 12 to 15 ps short at FF once the wires
were extracted (``u_packer.row_wr_data`` into ``wd_in``, 50 ps of library hold). ``flow/kv_core/eco.tcl``
repairs hold again on the extracted wires of the routed database, with a 10 ps margin, and routes the change.

Sign-off
--------

The first run failed structure, electrical and the IR drop:

::

    fail constant_output: 37 constant outputs not listed under [[allow]] what = "constant_output": m_axi_awburst[0], ...
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": m_axi_bresp[0]
    fail port_buffers: 72 ports meet logic with no buffer or pad between: cfg_flush, cfg_idle_cycles[0], ...
    fail drop/VDD: 0.68529 % (at most 0.5), 4.8 mV at g_outlier[0].u_list.u_sram.u_ram (59.68, 24.336)

The constant AXI fields (INCR bursts of full 32-byte beats) and the unread ``bresp[0]`` are the RTL's, and
are now listed under ``[[allow]]`` with their reasons. The ECO puts a buffer between each port and the logic
behind it (85 ports). Its first form left the old net at an output with the port's name, which the sign-off
netlist then read as a second driver of the port; the net at the port now keeps the name.

The drop was worst at the outlier lists, whose 4.75 mW at the workload came up through only three thin M5
straps each. The memories' grid now has its own M5 straps at 1.08 um over the macros, joined to M6, which
took the second run to 0.524%, now at a row beside the same memory's keep-out. The core's M5 straps are now
at 2.7 um in place of 5.4, which took the drop to 0.42% in the same analysis on the new layout (the sign-off's
script and power, run again on our DEF), and to 0.442% in the third run, which passed every check:

::

    PASS  ir           2 of 2 items passed, 1308 s
    SIGNOFF PASS kv_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

============================= ========= ========= ========= ========== =========== ==========
run                           setup ps  hold ps   IR VDD    port bufs  structure   verdict
============================= ========= ========= ========= ========== =========== ==========
first                         +26.7     +8.0      0.685%    72 bare    2 fail      FAIL
second (ECO, memory M5)       +17.3     +9.1      0.524%    pass       pass        FAIL (ir)
third (core M5 at 2.7 um)     +17.7     +10.3     0.442%    pass       pass        PASS
============================= ========= ========= ========= ========== =========== ==========

DRC (the flow's deck, 0 markers beyond a stock block's), LVS and routing passed in every run. Timing figures
for paths through the memories rest on their typical-only views and are estimates.

Frozen RTL
----------

After kv_core's invariant checks moved from its RTL to its unit tests (no logic change), the partition was
built again from synthesis to GDS and signed off in full, without changing the flow:

::

    SIGNOFF PASS kv_core: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures match the third run (setup +17.7 ps, hold +10.3 ps, 21,743 cells, 46.9 mW).

