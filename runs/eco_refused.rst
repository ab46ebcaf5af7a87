ECO: the refusal record
=======================

Release 1.3 adds STATUS.REFUSED (interface, Refusal record) as a metal-only change of release 1.2's routed top.
The RTL, bench, model and unit-test change is ``eco/refused.patch``. make applies it to a copy of the tree in
``build/eco/tree`` and synthesizes the patched top there, and that netlist is the ECO's equivalence reference.
The change is made on the top's routed 1.2 database in three sessions (``make eco-layout``, about 15 seconds on
8 threads):

- ``flow/calypso_kvc/eco_refused.tcl`` finds the clusters by query, takes their cells by kind from the spare
  list, moves their inputs off the tie nets onto the change's nets and writes the nets it touched.
- ``flow/eco_route.tcl`` reads that design from DEF into a scratch session, makes every other net special with
  its wire as special wire, bars new cuts under the touched nets' wire above M4, and routes the touched nets on
  M2 to M4 (``scripts/splice_routes.py`` copies their routes back).
- ``flow/calypso_kvc/eco_refused_final.tcl`` encodes those routes into the edited database, checks the wiring
  for opens and router markers, and writes the database, DEF, netlist and extraction. make checks that the
  database writes the spliced DEF byte for byte, and ``scripts/route_diff.py`` holds it to the touched nets and
  to M1 to M4 with V1 to V3 against release 1.2's DEF.

The picture spans the change: the used spares in red, the other spares in orange, and the touched nets' wire by
layer (M1 and M2 green, M3 blue, M4 purple). The flag's cluster is at the top left, the read bit's at the bottom
right, beside the response register.

.. image:: calypso_kvc_refused.png

The cells
---------

The flag's cluster is the register block's own nearest to its 73 registers (``spare_regs_1``, 11.8 um from their
centre). The read bit's is the one nearest to the response register's capture mux (``spare_apb_1``, 6.8 um),
since that path crosses from ``pclk`` within one ``clk`` period. The flop keeps the flag at QN, so D takes the next
flag inverted.

=========================== ================================================== ========================================
cell                        new function                                       inputs, from the tie nets of its cluster
=========================== ================================================== ========================================
``spare_regs_1_inv1_1``     ``bus_ack``                                        ``_04748_`` (not ``bus_ack``)
``spare_regs_1_nand2_1``    not (``plain_write`` and ``hit_status`` and        ``_07085_``, ``_03905_`` (a copy of
                            ``bus_wdata[11]``)                                 ``bus_wdata[11]``)
``spare_regs_1_aoi22_1``    not (``bus_ack`` and ``bus_err``, or flag and      the two above, ``_11151_`` (``bus_err``),
                            not clear)                                         the flag
``spare_regs_1_or2_1``      D of the flag, inverted                            ``net4836`` (a copy of not ``rst_n_q``),
                                                                               the AOI22
``spare_regs_1_sdff_1``     STATUS.REFUSED at QN                               D, ``clknet_leaf_38_clk``, ``net6940``
                                                                               (scan enable), ``_00031_`` (scan input)
``spare_apb_1_and2_1``      not ``bus_write`` and flag                         ``_01750_``, the flag
``spare_apb_1_ao22_1``      ``bus_rdata[11]`` with REFUSED                     ``_04850_`` (the old bit), its own tie
                                                                               high, ``_04754_`` (``hit_status``), the
                                                                               AND2
=========================== ================================================== ========================================

That takes 18 input pins off the tie nets and moves one (the AO22's A2) from the tie low to the tie high. The
AO22 drives pins A2 and A3 of the capture mux ``_13544_`` in place of ``_04850_``, and the flag drives the scan
input of ``u_regs.value_bias_q[0]``, so the flop follows ``u_regs.idle_cycles_q[9]`` in chain 35 (457 flops)
and the chain list is updated. The script stops if any tap's driver is not the cell of release 1.2 that it
names. ``make check-spares`` on the ECO's database lists the seven used spares with these functions, checks them
like other cells, and still finds a wholly idle cluster within 21.8 um of every register (21 of 23 clusters are
wholly idle).

Routing and masks
-----------------

The 22 nets rerouted are the seven new ones, the eleven that the cells tap (two of which, ``_04850_`` and
``_00031_``, lose a pin and are routed anew whole) and the two clusters' four tie nets. Those that kept their wire
only gained branches. The route diff against release 1.2's DEF:

================================ ======== ======= ===================================
nets                             shapes   shapes  layers
                                 added    removed
================================ ======== ======= ===================================
7 new nets                       116      0       M1 to M4, V1 to V3
9 tapped nets that kept their    152      12      M1 to M4, V1 to V3
wire
``_04850_``, ``_00031_``         24       21      M1 to M4, V1 to V3
4 tie nets                       96       112     M1 to M4, V1 to V3
================================ ======== ======= ===================================

Masks changed: M1, V1, M2, V2, M3, V3 and M4. Masks kept: every base layer (no cell or fill cell added, removed,
resized or moved), V0, V4 to V9 and M5 to M9. Sign-off's ``frozen`` check holds the kept ones: its ``layers``
names the layers that must stay unchanged, so the table lists V0, V4 to V9, M5 to M9 and Pad (0 changes each), and
a probe with M4 and V3 in the list failed with 10 changed nets each.

How it came to this
-------------------

The first route ran the router on the edited database itself. It changed 1,907 nets, most by a patch or two, and
some of them on M5 to M7, since the router moves neighbours to make way whatever their wire type. Holding every
other net as special wire in a scratch session brought that to the touched nets alone, but a tapped net with wire
above M4 was then either rerouted whole (with the layer range set for the whole design) or given a branch that
landed on its M5 wire, a new V4 cut and an M5 landing. Per-net layers (``tools/layout_hooks.tcl``) stopped the first,
and cut bars along the touched nets' upper wire stopped the second, once they were thin enough to keep off the
neighbours' V4 cuts. The nearest cluster to the taps (``spare_paging_8``) lies under ``_11151_``'s M5 wire, whose
branch still went up to M6 and M7 round the bars. The register block's own cluster taps it on M1 to M4.

With the read bit in ``spare_regs_1`` too, the path from the held APB address (``pclk``) to the response register
kept 0.3 ps of its 909 ps bound at layout. Taking the AND2 and AO22 from the cluster beside the capture mux gave
it 135.1 ps.

The first final session read the spliced DEF back. That lost ``dont_touch`` on 802 cells and 42 nets, the locked
places and the routing layers, and reordered the ports, so the abstract LEF no longer equalled release 1.1's. The
routes are now encoded into the edited database instead, which keeps all of that.

Timing, power and IR
--------------------

Layout timing of the change's paths, on its own extraction:

============================================================== =========== ============
path                                                           corner      slack (ps)
============================================================== =========== ============
held APB address (``pclk``) to the response register, 909 ps   SS, setup   +135.1
held APB address to the flag's D                               SS, setup   +253.4
flag to the response register                                  SS, setup   +513.6
``idle_cycles_q[9]`` to the flag's scan input                  FF, hold    +31.1
into the response register through the new read bit            FF, hold    +96.6
============================================================== =========== ============

Sign-off of the top, before and after (release 1.2's run and release 1.3's; the release run's figures are in
the run record Release 1.3):

==================================== ============= =============
figure                               release 1.2   release 1.3
==================================== ============= =============
setup, worst (func SS)               +37.8 ps      +37.7 ps
hold, worst                          +5.9 ps       +5.9 ps
hold, func SS                        +21.0 ps      +20.9 ps
power at the workload                87.98 mW      87.98 mW
static drop VDD, VDD_KV, VSS         1.29, 0.81,   1.29, 0.81,
                                     0.88%         0.88%
flat setup (func SS), hold (FF)      +15.0, +3.5   +15.0, +3.5
==================================== ============= =============

The flag's flop adds one sink to ``clknet_leaf_38_clk``, which moved its registers' clock by 0.2 ps at FF.

Flat timing also showed that the check of kv_core's port budgets read each output's slack from a pin property
that can disagree with the port's worst path (77.3 against 60.4 ps of hold at ``st_axi_error``). Read from the
paths, release 1.2's layouts and release 1.3's alike put 11 outputs beyond the budgets that kv_core had been
signed off against, by up to 18 ps, while every flat path met timing. The check now reads the paths, and
kv_core's sign-off budgets were derived again from the flat run of release 1.3's layouts. kv_core signs off on
them (setup +15.0 ps, hold +8.3 ps) with its layout and views unchanged, and both releases put 0 ports beyond them.

Checks
------

- Equivalence: sign-off's ``equiv`` of the ECO's configuration passes 6 of 6 (2,820 registers, 949 outputs), and
  our own proof (``make eco-equivalence``, registers matched by behaviour from a reset of both domains) is
  EQUIVALENT. The same proof of release 1.2's routed netlist against the patched synthesis failed at
  ``u_apb.rsp_rdata[11]``, as it should.
- The route diff failed on a spliced DEF with one wire of an untouched net moved, and with M4 left out of the
  layers allowed. It is planted as a sign-off fault, as is a used spare left out of the spare list.
- Mutants of the patched RTL in the ECO's sign-off: 27 of 30 and 19 of 20 caught. The survivors are those of
  release 1.2, each caught by a unit test and planted as a fault (run record Mutants). The unit test of the flag
  catches a mutant that clears it on a write of 0 to bit 11, planted as ``mutant_refused_clear``.
- DRC: sign-off's draws on the ECO's GDS (``b60a20c6...``), each ``signoff run --only drc --seed N`` with its own
  ``--out``, seeds 1 to 9. Every draw passed with 0 violations. The windows that the touched nets' wire crosses,
  taken from the draws' clips (``scripts/drc_windows.py --nets``), were all drawn by the second draw. Windows are
  9.56 x 9.86 um, counted as (column, row) from the lower left. The first nine hold wire that the change added or
  removed (``--start``), the last three only unchanged wire of the touched nets.

=========================== ===================================== ===========================
window                      x, y (um)                             drawn by seeds (of 1 to 7)
=========================== ===================================== ===========================
(13,0)                      124.2 to 133.8, 0 to 9.9              1, 3, 6
(14,0)                      133.8 to 143.4, 0 to 9.9              1, 2, 3, 5, 6, 7
(15,0)                      143.4 to 152.9, 0 to 9.9              1 to 7
(13,1)                      124.2 to 133.8, 9.9 to 19.7           1 to 7
(15,1)                      143.4 to 152.9, 9.9 to 19.7           1, 2, 4, 5, 6, 7
(13,2)                      124.2 to 133.8, 19.7 to 29.6          1, 3, 4
(14,2)                      133.8 to 143.4, 19.7 to 29.6          1 to 7
(15,2)                      143.4 to 152.9, 19.7 to 29.6          1 to 7
(13,3)                      124.2 to 133.8, 29.6 to 39.5          2, 5
(14,1)                      133.8 to 143.4, 9.9 to 19.7           1, 3, 5, 6, 7
(12,2)                      114.7 to 124.2, 19.7 to 29.6          1, 4, 7
(14,3)                      133.8 to 143.4, 29.6 to 39.5          1, 3, 4, 6, 7
=========================== ===================================== ===========================

Not checked: the change's gates were simulated only within sign-off's ``gatesim`` of the whole bench on the final
netlist, and the draws reached 123 (seeds 1 to 7) of the die's 300 windows, most of those never drawn lying over
``kv_core`` and the memories, away from the change.
