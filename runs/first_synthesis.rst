First synthesis
===============

Both levels were synthesized from the RTL as soon as it was complete, at SS with every Vt, the memories'
Liberty last, flops limited to those with a scan twin, and registers kept by name (``make synth``). The cell
counts are what the specification's size limits are judged against.

============ ======== ========== ===================== ============== ===================
level        cells    registers  area with scan (um2)  estimate       limit (1.5 x cells)
============ ======== ========== ===================== ============== ===================
kv_core      28,044   5,853      4,368                 41,000         123,000
calypso_kvc  11,515   2,749      1,745                 7,000          21,000
============ ======== ========== ===================== ============== ===================

kv_core's count is from the first synthesis of the partition, before its RTL settled; the next synthesis of the
complete design gave 27,267 cells and 5,850 registers (4,336 um2). The block as a whole has 38,782 cells
against the planned 48,000, and the top carries more than its estimate, mostly the pass-through's 1,024 flops
and the paging unit. SLVT is 5% of kv_core's cells, under the 25% limit.

Synthesis's own estimate met the 909 ps clock at both levels (kv_core by 3 ps, the top by 0 ps). Its worst
paths are in the rotation lanes (``u_rotate...yc_product``) and in paging's table lookup
(``u_paging.index_q`` to ``u_paging.u_table.valid_out``).

With the memories at their LEF size (9,053 um2), the outline at 53% and 1.3:1 comes to 193.3 x 148.0 um of core,
and kv_core's rectangle to 156.6 x 109.1 um.

Synthesis warned that two reads in ``kvc_group_buffer`` can pass the end of an 11-entry array, where
simulation gives x and the netlist any value; that is for the RTL to settle.
