Top: power grid, timing views and the KV clock gate
===================================================

The top's second full run failed static IR drop on all three rails. Fixing that, and then a check of clock
arrival across both levels, led to three changes in the flow. Both levels were then built again and signed
off in full (kv_core's fourth and the top's fourth full run). Both pass every check; the top's run also failed
``record``, since its cell area had moved by more than 2% from the recorded figures, and the figures were
recorded again afterwards.

Static IR drop
--------------

The drop analysis of the second run showed the whole memory column and the north strip 62 to 77 mV low, with
31.7 mA running up a single 1.6 um M9 strap out of the column's one VDD bump. Sign-off gives M8 and M9
0.4 ohm a square, and the mesh had 1.6 um straps at a pitch of 20 um, so each net had 8% of those layers.

To find the fix without a full layout each time, the grid was rebuilt over the top's placed cells in a scratch
session and solved at the instance powers of the second run's sign-off, with feed points over each bump's
whole landing. The scratch script is not kept. Its baseline read VDD 9.52% where sign-off had read 10.96%.

===================================================================== ======== ======== ========
grid (scratch runs, drop at the workload)                             VDD      VDD_KV   VSS
===================================================================== ======== ======== ========
second run's grid, 1.6 um straps at 20 um on M8 and M9                9.52%    2.61%    6.22%
2 um straps at 12 um                                                  4.34%    1.07%    2.60%
2 um straps at 6 um (1 um apart), partition grid 0.5 um from the top  2.59%    0.46%    1.41%
the same, with M7 at 5.4 um everywhere                                2.06%    0.46%    1.13%
M5 at 1.08 um, M6 at 2.7 um, M7 at 2.16 um over the memories          1.49%    0.46%    0.93%
M7 at 1.62 um over the memories                                       1.42%    0.46%    0.93%
===================================================================== ======== ======== ========

The last row was taken (``flow/calypso_kvc/pdn.tcl``). M8 is at its widest (2 um, the LEF's limit), and M7
takes only the listed widths, so 0.544 um straps are packed closer instead. With the partition's grid 1 um or
more from the top's, the grid builder's repair of the partition's ground failed (PDN-0179) at the 6 um pitch;
0.5 um builds. Moving the memory rows closer to the column's bump could not be built by the grid step and was
dropped.

The feed points now follow every M9 strap of the bump's net under its 16 um landing, every 2 um (80 points
for VDD, 102 for VDD_KV, 176 for VSS).

Timing views without wires
--------------------------

The new flat clock check (``make check-flat``, runs/checks.rst) then failed on the earlier layouts: kv_core's
registers arrived 86 ps after the top's at SS. The router's extraction reaches the timer only through a SPEF
(the router's log says so after every extraction), and the view, final and ECO stages never wrote or read one,
so they timed with no wires at all. kv_core's timing view was therefore far off, and the top's tree was balanced
against it:

============================================= ============= =============
kv_core_ss.lib, clock pin at 0 ps slew        without wires with wires
============================================= ============= =============
clk capacitance                               2.26 fF       10.02 fF
min_clock_tree_path (rise)                    104.3 ps      158.4 ps
max_clock_tree_path (rise)                    144.4 ps      188.9 ps
============================================= ============= =============

A timer session on kv_core's sign-off parasitics gave 165 to 181 ps from the clock pin to its registers, in
line with the new view. The stages now write the extraction to a SPEF and read it at every loaded corner
(``extract_wires`` in ``flow/save.tcl``). This also means the ECO's hold repair now works on extracted wires,
as its comment always said.

The KV clock gate drives that 10 fF. As an ICGx1 on the tree's root net it took 61 ps with a 123 ps edge at
SS, so it is now sized up to an ICGx4 before the tree is built. The top's tree then balanced the partition's
clock pin with its real insertion delay: the top's registers moved from about 216 to 245 ps, and the
partition's to 250 ps.

Results
-------

Sign-off of the two levels, each in full:

======================== ================== ================== ==================
figure                   kv_core (4th run)  top (2nd run)      top (4th run)
======================== ================== ================== ==================
setup slack              +1.0 ps            +25.1 ps           +13.8 ps
hold slack               +11.7 ps           +7.5 ps            +13.6 ps
IR drop VDD / VDD_KV     0.42% (VDD)        10.96% / 4.67%     1.25% / 0.82%
IR drop VSS              0.44%              4.37%              0.88%
cell area                4,270 um2          2,411 um2          2,584 um2
power at the workload    47.0 mW            88.3 mW            89.1 mW
DRC markers, LVS         0, pass            0, pass            0, pass
======================== ================== ================== ==================

The top's third run (the new grid with the old views) passed IR drop at 1.27%, 0.00% and 0.78%: its GDS of
kv_core had been streamed again with a new date inside, so ``levels`` failed and sign-off took no power for
kv_core, hence the 0.00%. GDS files are now written without timestamps.

kv_core's setup slack fell from +17.7 to +1.0 ps with the ECO on extracted wires. The worst path starts at
the input ``pg_rsp_page[0]`` (its budget from the top) and ends in egress's queue; inside the flat run the
worst setup slack over both levels is +9.2 ps.

Flat timing of these two levels (``make check-flat``):

=========== ============ ========== ===================== ==============================
mode/corner setup (ps)   hold (ps)  u_core - top, clk     port registers from flat mean
=========== ============ ========== ===================== ==============================
func SS     +9.2         +30.2      +5.3 ps               14.0 ps (limit 45.4)
func FF     +184.4       +11.7      +3.3 ps               10.6 ps (limit 45.4)
kvoff SS    +9.2         +30.2      +5.3 ps               14.0 ps (limit 45.4)
kvoff FF    +184.4       +11.7      +3.3 ps               10.6 ps (limit 45.4)
shift SS    +130.5       +30.2      +5.3 ps               14.0 ps (limit 500)
shift FF    +539.7       +11.7      +3.3 ps               10.6 ps (limit 500)
=========== ============ ========== ===================== ==============================

In shift, the timer passes no edge through a clock gate whose SE pin is held at 1, so the earlier flat shift
runs (runs/top_first_route.rst) had no clock on any of kv_core's registers. The flat check now takes the gates'
SE pins as 0 in shift; the edge passes either way. Leaving ``scan_en`` free instead failed on paths that do not
exist in shift (``scan_en`` into pclk registers under the crossing's 909 ps bound).
