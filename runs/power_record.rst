Power at the workload
=====================

This record breaks down the power of release 1.3 at the bench's workload run, names the activity that does no useful work, and measures each change of release 1.4 against its estimate. The figures are sign-off's power (typical corner, extracted wires, the activity of ``+test=workload +seed=1`` on the final netlist at 909 ps) read per instance from its ``power/instances.tsv`` by ``scripts/power_record.py``, which follows every unnamed cell and buffer forward to the registers, memories and ports it reaches and counts it in their unit.

Release 1.3
-----------

Release 1.3's layouts were built again from commit 889a2fc (release 1.2's two levels, then the 1.3 ECO on the top) and sign-off's power ran alone on each: ``signoff run signoff/kv_core.toml --only power`` gave 46.566 mW and ``signoff run signoff/calypso_kvc_1_3.toml --only power`` 41.414 mW for the top's own part, to which the top's full run adds kv_core's 46.566 mW, 87.980 mW as in the release run. Sign-off adds the specification's every-cycle memory figures outside the table (20 mW in kv_core, 12 mW at the top), and the script accounts for the whole of both totals. Its by-kind sums agree with sign-off's to 0.0001 mW.

================================ ========== ========== ========== ======= ========== ============= =======
level                            power      macro      logic      clock   sequential combinational leakage
================================ ========== ========== ========== ======= ========== ============= =======
kv_core                          46.57      36.46      10.11      2.00    5.05       3.05          0.82
calypso_kvc (kv_core as macro)   87.98      77.10      10.88      1.60    4.57       4.72          0.79
================================ ========== ========== ========== ======= ========== ============= =======

All figures are in mW, and leakage is part of the other kinds. The tables below were written by ``scripts/power_record.py`` from the two runs above and the layouts' netlists and DEF.

.. table:: Power of kv_core by unit

   =========================================================  ======  =============  ==============  ============  ==========  =======
   Unit                                                        Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)    Share
   =========================================================  ======  =============  ==============  ============  ==========  =======
   ingress                                                      1362          0.603           0.095         0.002       0.700    1.5 %
   rotation lane 0, phase                                        751          0.101           0.070         0.002       0.172    0.4 %
   rotation lane 0, rotator                                     3256          0.632           0.516         0.006       1.153    2.5 %
   rotation lane 0, table                                        477          0.057           0.056         0.001       0.114    0.2 %
   rotation lane 1, phase                                        738          0.102           0.073         0.001       0.176    0.4 %
   rotation lane 1, rotator                                     3242          0.633           0.535         0.006       1.174    2.5 %
   rotation lane 1, table                                        482          0.056           0.046         0.001       0.103    0.2 %
   rotation slots                                               2052          1.309           0.272         0.006       1.587    3.4 %
   group statistics                                              856          0.375           0.168         0.001       0.544    1.2 %
   scale                                                         232          0.054           0.015         0.000       0.069    0.1 %
   group buffer                                                 1583          0.363           0.113         0.005       0.481    1.0 %
   quantizer                                                    2091          0.557           0.271         0.001       0.829    1.8 %
   packer                                                        806          0.269           0.023         0.002       0.294    0.6 %
   stage-page control                                            433          0.002           0.045         0.000       0.047    0.1 %
   outlier list 0                                                 93          0.002           0.009         0.000       0.011    0.0 %
   outlier list 1                                                 21          0.002           0.002         0.000       0.003    0.0 %
   egress                                                       4670          0.535           0.115         0.009       0.658    1.4 %
   idle detect                                                    47          0.007           0.000         0.000       0.007    0.0 %
   memory g_outlier[0].u_list.u_sram.u_ram                         1          2.611           0.002         0.129       2.742    5.9 %
   memory g_outlier[1].u_list.u_sram.u_ram                         1          2.611           0.001         0.129       2.741    5.9 %
   memory g_stage[0].u_page.u_ram                                  1          2.608           0.002         0.129       2.739    5.9 %
   memory g_stage[1].u_page.u_ram                                  1          2.608           0.011         0.129       2.749    5.9 %
   memory g_stage[2].u_page.u_ram                                  1          2.608           0.002         0.129       2.740    5.9 %
   memory g_stage[3].u_page.u_ram                                  1          2.608           0.012         0.129       2.749    5.9 %
   clock tree                                                    321          0.619           1.305         0.001       1.925    4.1 %
   hold cells, egress                                            153          0.000           0.000         0.000       0.001    0.0 %
   hold cells, group buffer                                       85          0.001           0.001         0.000       0.002    0.0 %
   hold cells, group statistics                                   13          0.000           0.000         0.000       0.000    0.0 %
   hold cells, ingress                                           176          0.015           0.010         0.000       0.025    0.1 %
   hold cells, outlier list 0                                     62          0.000           0.001         0.000       0.001    0.0 %
   hold cells, outlier list 1                                      1          0.000           0.000         0.000       0.000    0.0 %
   hold cells, packer                                            147          0.001           0.001         0.000       0.002    0.0 %
   hold cells, quantizer                                          37          0.000           0.000         0.000       0.000    0.0 %
   hold cells, rotation lane 0, rotator                           12          0.001           0.001         0.000       0.001    0.0 %
   hold cells, rotation lane 1, rotator                           13          0.001           0.000         0.000       0.001    0.0 %
   hold cells, rotation slots                                    153          0.007           0.005         0.000       0.012    0.0 %
   hold cells, scale                                              12          0.000           0.000         0.000       0.000    0.0 %
   hold cells, stage-page control                                546          0.002           0.009         0.000       0.012    0.0 %
   spares                                                        594          0.000           0.000         0.000       0.000    0.0 %
   decap                                                        3363          0.000           0.000         0.000       0.000    0.0 %
   fill and taps                                              117966          0.000           0.000         0.000       0.000    0.0 %
   every-cycle figure, 2 fakeram7_128x64 (outside the table)                                                            4.000    8.6 %
   every-cycle figure, 4 fakeram7_64x256 (outside the table)                                                           16.000   34.4 %
   Total                                                      146852         21.961           3.787         0.817      46.566  100.0 %
   =========================================================  ======  =============  ==============  ============  ==========  =======

.. table:: Power of kv_core by kind

   =============  ======  ================  =============  ================
   Kind            Cells  This record (mW)  Sign-off (mW)   Difference (mW)
   =============  ======  ================  =============  ================
   clock             385             1.998          1.998  +0.0000 (+0.00%)
   sequential       5904             5.054          5.054  +0.0000 (+0.00%)
   combinational  140557             3.054          3.054  +0.0000 (+0.00%)
   macro               6            36.459         36.459  +0.0000 (+0.00%)
   leakage        146852             0.817          0.817  +0.0000 (+0.00%)
   =============  ======  ================  =============  ================

.. table:: Power of calypso_kvc by unit

   =========================================================  ======  =============  ==============  ============  ==========  =======
   Unit                                                        Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)    Share
   =========================================================  ======  =============  ==============  ============  ==========  =======
   page table control                                           7379          1.455           0.004         0.002       1.461    1.7 %
   free list                                                     659          0.085           0.001         0.000       0.086    0.1 %
   paging                                                       2229          0.565           0.012         0.001       0.577    0.7 %
   APB bridge                                                    672          0.073           0.001         0.001       0.074    0.1 %
   registers                                                     295          0.096           0.000         0.000       0.096    0.1 %
   sequencer                                                      88          0.017           0.000         0.000       0.017    0.0 %
   partition clock gate                                            3          0.002           0.004         0.000       0.006    0.0 %
   pass-through stage 1                                          701          1.115           0.230         0.000       1.345    1.5 %
   pass-through stage 2                                         5386          2.286           3.100         0.005       5.391    6.1 %
   reset registers                                                 3          0.003           0.001         0.000       0.004    0.0 %
   kv_core ports                                                 886          0.025           0.047         0.001       0.073    0.1 %
   isolation clamps                                              402          0.003           0.003         0.000       0.006    0.0 %
   kv_core macro                                                   1          0.000           0.000         0.000       0.000    0.0 %
   memory u_paging.u_free.u_ram0.u_ram                             1          2.959           0.000         0.129       3.088    3.5 %
   memory u_paging.u_free.u_ram1.u_ram                             1          2.959           0.000         0.129       3.088    3.5 %
   memory u_paging.u_table.g_bank[0].u_ram.u_ram                   1          2.959           0.000         0.129       3.088    3.5 %
   memory u_paging.u_table.g_bank[1].u_ram.u_ram                   1          2.959           0.000         0.129       3.088    3.5 %
   memory u_paging.u_table.g_bank[2].u_ram.u_ram                   1          2.959           0.000         0.129       3.088    3.5 %
   memory u_paging.u_table.g_bank[3].u_ram.u_ram                   1          2.959           0.000         0.129       3.088    3.5 %
   clock tree                                                     98          0.385           1.207         0.000       1.593    1.8 %
   hold cells, APB bridge                                         35          0.000           0.000         0.000       0.000    0.0 %
   hold cells, free list                                           9          0.000           0.000         0.000       0.000    0.0 %
   hold cells, kv_core ports                                     352          0.001           0.001         0.000       0.002    0.0 %
   hold cells, page table control                                 45          0.000           0.000         0.000       0.000    0.0 %
   hold cells, paging                                             59          0.000           0.000         0.000       0.000    0.0 %
   hold cells, pass-through stage 1                              677          0.096           0.053         0.000       0.150    0.2 %
   hold cells, reset registers                                     4          0.000           0.000         0.000       0.000    0.0 %
   spares                                                        506          0.001           0.000         0.000       0.002    0.0 %
   decap                                                        1351          0.000           0.000         0.000       0.000    0.0 %
   fill and taps                                              158016          0.000           0.000         0.000       0.000    0.0 %
   every-cycle figure, 6 fakeram7_256x32 (outside the table)                                                           12.000   13.6 %
   u_core, its own run (outside the table)                                                                             46.566   52.9 %
   Total                                                      179862         23.964           4.665         0.785      87.980  100.0 %
   =========================================================  ======  =============  ==============  ============  ==========  =======

.. table:: Power of calypso_kvc by kind

   =============  ======  ================  =============  ================
   Kind            Cells  This record (mW)  Sign-off (mW)   Difference (mW)
   =============  ======  ================  =============  ================
   clock              99             1.599          1.599  +0.0000 (+0.00%)
   sequential       2864             4.566          4.566  +0.0000 (+0.00%)
   combinational  176892             4.720          4.720  +0.0000 (+0.00%)
   macro               7            77.095         77.095  +0.0000 (+0.00%)
   leakage        179862             0.785          0.785  +0.0000 (+0.00%)
   =============  ======  ================  =============  ================

Memories and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-gating`` on release 1.3's final netlists counted each memory's clock edges and accesses in the workload run (20,689 cycles of ``clk``, of which ``kv_core``'s gate passed 18,223). The check fails there, as it must, since no memory has a gate of its own.

================ ======= ================ ================ ======================= ===================================
memory           count   clock edges      accesses a cycle Liberty power each      every-cycle figure at that rate
================ ======= ================ ================ ======================= ===================================
stage page       4       18,223           0.025            2.61 mW                 4 mW x 0.025 = 0.10 mW
outlier list     2       18,223           0.099            2.61 mW                 2 mW x 0.099 = 0.20 mW
page table       4       20,689           0.014 to 0.015   2.96 mW                 2 mW x 0.015 = 0.03 mW
free list        2       20,689           0.013 to 0.014   2.96 mW                 2 mW x 0.014 = 0.03 mW
================ ======= ================ ================ ======================= ===================================

Each memory's Liberty power is the same whatever its use, 1.345 pJ on each clock edge. Of the twelve memories' 35.0 mW, 33.4 mW is this internal power, which follows the clock and not the accesses, and 1.5 mW is leakage. The top's memories are accessed almost only in the 256-cycle clear after ``rst_n``. Counted at the specification's every-cycle figures scaled by their access rates, the twelve would draw 1.0 mW instead of the 32 mW that sign-off adds.

The existing clock gates of ``kv_core`` are open for these shares of their clock edges: the rotation slots 0.90 (9 gates, 846 flops), the rotation key banks 0.45 (8 gates, 994 flops), the group statistics and the quantizer's pipeline 0.90, the quantizer's entry bank 0.11, the group buffer's slots 0.08 (11 gates, 1,034 flops), the packer's slices 0.06, egress's columns 0.04 and its write and skid banks 0.09 and 0.001. The partition's gate at the top is open 0.88 of the time. Of kv_core's 5,904 registers about 1,000 have no gate.

Activity that does no useful work
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Memories clocked without an access: 33.4 mW of internal power at the two levels, 32.3 mW of it in cycles without an access (14.8 mW in kv_core, 17.5 mW at the top).
- Registers clocked while they hold: the page table's 1,024 valid bits take 1.36 mW, all of it internal power of their clock pins, and change once a page. Paging's in-flight slots and descriptor queue (292 flops) take 0.39 mW, the free list's word and the table's row 0.09 mW. The top's configuration registers take 0.1 mW.
- Logic switching on data that nobody uses: the rotators and phase lookups (2.6 mW with their tables) switch on value beats, whose products are never loaded, and the last four rotation slots (256 data flops, 0.47 mW) load a key's data after the products, where nobody reads it.
- Hold cells switching with the pass-through: 677 cells between ``act_in`` and stage 1, 0.15 mW. kv_core's 1,410 hold cells take 0.06 mW, 546 of them on the stage pages' write data and address (the memory class).
- Long wires and their buffers: the bus between stage 1 at the west edge and stage 2 at the east holds 3,275 repeaters and inverters (6.4 a bit, 141 um from flop to flop), 3.0 mW, and 1,550 more (1.36 mW) sit between stage 2 and the ``act_out`` pins. These are the top's unnamed BUFx2 and BUFx3 cells, 3.85 mW in all, and only 0.07 mW of them are on ``kv_core``'s ports. Most of it is the switching of the wires, which random data drives in every cycle.

The specification's section Power at the workload turns these into the measures of release 1.4 with their estimates.

Release 1.4 layouts
-------------------

The final layouts of release 1.4 (commit 2eafac7, with kv_core's sign-off budgets of commit 61ce2b9) were signed off by ``make signoff SIGNOFF_FLAGS=--record`` in the work tree (record commit d6d637f). kv_core's sign-off gave 30.570 mW with 21.673 mW of macros (its 4.00 and 16.00 mW of every-cycle figures among them). The top's sign-off, with the every-cycle figures of its six memories and kv_core's 30.57 mW added as sign-off adds them, gave 52.487 mW with 43.596 mW of macros. ``scripts/power_record.py`` accounts for both totals to the last digit.

================================ ============== ============== ============== =============
level                            power (mW)     logic (mW)     leakage (mW)   1.3 (mW)
================================ ============== ============== ============== =============
kv_core                          30.57          8.90           0.794          46.57, 10.11
calypso_kvc with kv_core         52.49          8.89           0.779          87.98, 10.88
================================ ============== ============== ============== =============

kv_core's kinds: clock 1.68 mW (1.3: 2.00), sequential 4.57 (5.05), combinational 2.64 (3.05), macros 21.67 (36.46), leakage 0.79 (0.82). The top's: clock 1.11 (1.60), sequential 2.83 (4.56), combinational 4.95 (4.72), macros 43.60 (77.10), leakage 0.78 (0.79). The memories' Liberty power fell from 16.46 mW to 1.67 mW in kv_core and from 18.53 mW to 1.03 mW at the top, against estimates of 14.8 and 17.5 mW of saving. The gating check counted 12 gated memories clocked only on an access and 127 gates in the table (``make check-gating``). kv_core's logic fell by 1.21 mW against the 0.7 mW estimated for the rotation lanes and 0.17 mW for egress's queue, and the top's own logic by 1.99 mW against 1.7 mW estimated for the valid bits and paging's banks; the savings of the single measures were not separated by runs of their own. The layouts' delay cells fell from 2,591 in release 1.3 to 1,281 (633 in kv_core, 648 at the top), and with the ECO's threshold recovery the SLVT share from 6.2% to 2.0% of the instances. The top's combinational power rose by 0.23 mW over release 1.3's; the record does not separate its cause.

An earlier round of these layouts (commit bcd0c5d) gave 30.70 mW with logic 9.03 mW in kv_core and 52.11 mW with logic 8.38 mW at the top, the top's total then the sum of its table.

The pictures show each level's power density at the workload before and after, made by ``scripts/power_picture.py`` from the sign-off tables named above (``make power-pictures``), on the same scale at each level (4,000 mW/mm2 for kv_core, 6,000 for the top). A macro is drawn as its outline with the power of its table line.

.. image:: power_kv_core_1_3.png
.. image:: power_kv_core_1_4.png
.. image:: power_calypso_kvc_1_3.png
.. image:: power_calypso_kvc_1_4.png
