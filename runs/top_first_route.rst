Top: first routed pass and sign-off
===================================

calypso_kvc was built again on kv_core's views from its routed and ECO'd database, then taken through the
clock tree, routing, fill and the same ECO as kv_core to GDS. kv_core's GDS goes into the top's by the merge.

kv_core's pins and the top's tracks
-----------------------------------

The first detailed route of the top stopped before it began:

::

    [ERROR DRT-0073] No access point for u_core/m_axi_awlen[0] (kv_core). 589 pins have none ...
    589 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

kv_core's pins lie on the tracks of its own die, and its origin in the top (1.08, 33.48 um) is on no track of
M4 to M7 (pitches of 48 and 64 nm). The top's floorplan now moves its M4 to M7 tracks by the origin's remainder
on each layer, so that they meet the partition's pins; M1 to M3 keep the cells' grid. The route then closed
with no marker, and the global router ended 8 gcell edges over the adjusted capacity, all with free tracks.

Clock tree
----------

The tree takes kv_core's clock pin, behind the KV clock gate, as a sink with the insertion delay of the
partition's view (100 to 132 ps at SS), so the gate is reached about 180 ps before the top's last register
and the partition's registers land among the top's. The page table and free list hang on the register tree as
in kv_core.

::

    [WARNING CTS-0927] clk reaches a clock gate or divider 180.5 ps before its last register.
    [WARNING CTS-0928] By the timer the registers of clk lie 64.0 ps apart, over all ways and edges, derates included.

Hold
----

Once the routed top was extracted, the scan inputs that go straight to kv_core missed hold by up to 55 ps at
SS: the partition's view asks 104 ps of hold at ``scan_in`` against the gated clock, and the route stage had
judged them on global-route estimates. The ECO (``flow/calypso_kvc/eco.tcl``) repairs hold on the extracted
wires, as in kv_core, and puts a buffer at each port that met logic directly (266 ports).

Sign-off
--------

A first run of the timing, electrical, layout and structure checks alone passed slack (setup +40.5 ps, hold
+10.3 ps), clocks, electrical, grid and routing, and failed structure on the descriptor's zero bits and the
two APB address bits that word registers ignore. Both are the interface's and are now listed under
``[[allow]]``.

The full run, on kv_core's signed-off GDS and views, failed three checks:

::

    fail unlisted/func: 1892 crossings with no [[crossing]] entry: u_apb.ack (clk) to u_apb.u_ack_sync.meta (pclk), ...
    fail drop/VDD: 10.957 % (at most 1.9), 76.7 mV at u_paging.u_table.g_bank[3].u_ram.u_ram (185.06, 126.072)
    fail drop/VDD_KV: 4.667 % (at most 1.9), 32.7 mV at u_core (79.22, 86.94)
    fail drop/VSS: 4.3673 % (at most 1.9), 30.6 mV at u_paging.u_table.g_bank[1].u_ram.u_ram (159.34, 125.688)
    fail synth/test=wrap,seed=3: ... kvc_group_buffer.v:197: Assertion failed in calypso_kvc_tb.dut.u_u_core.u_compress.u_buffer
    SIGNOFF FAIL calypso_kvc (not signed off): 26 passed; failed: gatesim, crossings, ir

Slack (setup +25.1 ps, hold +7.5 ps), clocks, electrical, DRC, LVS, routing, levels and mutants passed.

The crossings are the APB bridge's handshake: its three flags cross through two-flop synchronizers, and the
held access and the held response are read only behind them. They are now listed under ``[[crossing]]``
(synchroniser for the flags, qualified for the held words), together with kv_core's three constant AXI
fields, which its timing view leaves unclocked. A run of the crossings check alone then passed (8 of 8).

The drop is not mended. VDD is worst in the memory column, where all the page table and free list sit 66 to
76 mV low, even beside the column's own bump, while the band stays within 11 to 30 mV; 44 mA of the column's
current comes down from M9 inside the column, so the loss lies between M8 and the memories' M4 pins, where
the memory grid's keep-outs leave few straps in the 4.5 um channels. M5 straps at 1.08 um over the memories,
which mended kv_core, gave 79.6 mV here in the sign-off's own drop analysis run on our DEF, so that change was
not kept. VDD_KV loses 32.7 mV between the bumps and kv_core's M7 straps, fed through M8 straps at a 20 um
pitch. The gate simulation stops in the first cycle on an assertion of kv_core's RTL with registers started
at ones; that is for the RTL's owner. These misses stand in ``signoff/pending`` with their figures.

A second full run with the crossing entries and the pending list passed crossings and left the drop and the
gate simulation open, as listed, but failed levels: kv_core's RTL had been edited in the working tree after
kv_core's passing run, so that run no longer stands for the top.

::

    fail kv_core: build/signoff/kv_core/report.json says PASS, but changed since: rtl/kv_core.v, rtl/kvc_egress.v, ...
    SIGNOFF FAIL calypso_kvc (not signed off): 26 passed; failed: levels; open: gatesim, ir

kv_core has to be built and signed off again from the RTL that lands, and the top after it.

Flat timing across both levels (``make check-flat``) was then run on the final netlists and parasitics of
kv_core's third run and the top's second run, with the top's constraints, and met setup and hold in every mode
at SS and FF:

=========== ============ ==========
mode/corner setup (ps)   hold (ps)
=========== ============ ==========
func SS     +10.5        +24.4
func FF     +210.1       +1.1
kvoff SS    +10.5        +24.4
kvoff FF    +217.5       +1.1
shift SS    +161.6       +24.4
shift FF    +550.7       +7.5
=========== ============ ==========

Hold at FF across the boundary is the thinnest margin of the block (+1.1 ps), so the next build of either
level must be timed flat again.
