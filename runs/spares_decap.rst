Spare cells and decoupling
==========================

Release 1.2 lays out both levels again with spare-cell clusters and decap, as the specification's section
Spare cells and decoupling describes. The figures below are from the layouts of commit 23cc1fe (the final
layouts of release 1.2), read by ``make check-spares`` and ``make spare-pictures`` and from the placement and
route logs; the release run rebuilt the same layouts (run record Release 1.2).

Clusters
--------

============ ========= ======= ============================ ============================================ ==========
level        clusters  cells   share of placed instances    worst register, distance, cluster            spread
============ ========= ======= ============================ ============================================ ==========
kv_core      27        594     2.33% of 25,517              ``u_compress.u_quantizer.align_fraction[12]``  up to 10 um
                                                            22.0 um from ``spare_packer_1``
top          23        506     2.47% of 20,488              ``u_paging.u_table.valid_bits[177]``           up to 10 um
                                                            20.5 um from ``spare_paging_4``
============ ========= ======= ============================ ============================================ ==========

The share counts instances other than fillers, taps, decap and macros. Clusters by unit:

============ ==========================================================================================
level        clusters by unit
============ ==========================================================================================
kv_core      egress 9, rotate 6, ingress 4, buffer 3, quantizer 2, stats 1, packer 1, stage 1
top          paging 10, pass 6, freelist 4, apb 1, regs 1, power 1
============ ==========================================================================================

The lattice gave 25 clusters in ``kv_core`` and 21 at the top. After the first legalizing, two registers of
each level were more than 22 um from a cluster (``u_egress.u_column0.g_lane[1].lane_data[10]`` at 24.1 um,
``u_paging.u_table.valid_bits[667]`` at 24.6 um among them), so the cover step added a cluster of their own unit
beside each. Each level writes its lists beside its layout: ``spares.csv`` (cluster, centre, spread, cells, tie
nets) and ``spares_cells.csv`` (every spare's name, cluster, kind, cell and place).

The first version drew each cluster over its anchor register and let the legalizer sort out the overlap. The
top's clusters then came out spread over up to 16.3 um (``spare_paging_9``), and a cluster once landed where
rows stop at a macro. Each cluster is now packed into the nearest free box of whole rows, clear of taps, macros,
blockages, other clusters and other cells' regions, and held fixed through the first legalizing. The
legalizer's largest move at that step was 12.3 um in ``kv_core`` and 52.7 um at the top (7,969 um in all), against 10.5 um and 36.1 um in a rebuild of
release 1.1's layouts, which have no spares.

.. image:: kv_core_spares.png

``kv_core`` after routing, spares in red and decap in blue, memories outlined.

.. image:: calypso_kvc_spares.png

The top after routing, with ``kv_core`` as a block at the north west and the memory column at the east.

Decap
-----

The route stage placed decap before detailed routing, beside clock cells first and then beside the registers
of the busiest logic:

============ ======= ========= ====================== ============================ ========= ===========
level        cells   area um2  beside clock cells     beside busiest registers     pF        leakage nW
============ ======= ========= ====================== ============================ ========= ===========
kv_core      3,363   635.3     389 (385 clock cells)  2,974 (2,881 registers)      9.97      30.5
top          1,351   296.6     88 (99 clock cells)    1,263 (1,024 registers)      4.76      14.6
============ ======= ========= ====================== ============================ ========= ===========

By size, ``kv_core`` took 1,132 DECAPx10, 555 DECAPx6, 444 DECAPx4, 766 DECAPx2 and 466 DECAPx1, and the top
645, 202, 152, 200 and 152. The kit's Liberty has no decap cell, so sign-off's power analysis counts none of
their leakage; the capacitance and leakage columns multiply the counts by the per-cell figures at the typical
corner, sign-off's power corner, from the circuit simulation in run record Decap cells in simulation. At 45 nW
in all against kv_core's 0.83 mW of leakage alone (its sign-off in the release run), the decap's leakage is
negligible. In ``kv_core`` the decap takes about 13% of the free area left after repair, and the hold repair of
the ECO stage still found room for its cells (the legalizer's largest move there was 0.0 um in ``kv_core``
and 2.1 um at the top).

Not checked
-----------

- The decap's effect on dynamic drop: sign-off's IR check is static, so no figure shows what the decap buys.
- The decap's leakage at SS: the simulation gives 1.9 to 19.6 pW a cell there, about 20% above the typical
  corner; it is not in sign-off's power figure either way.
- The ECO stage may shift decap cells (the legalizer warns that fillers and decap are present); the DRC draws
  of release 1.2 read the final layout.
