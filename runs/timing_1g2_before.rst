Timing of release 1.4 at 1.2 GHz (before any change)
=====================================================

Release 1.4's layouts (the build of commit d6d637f, hand-off GDS 5821eadd...) timed at 833 ps with the
constraints of commit 8d96c3c, which add the 1.2 GHz speed grade. Nothing in the layouts was changed.

Runs
----

- Sign-off at the new grade, timing only, each with its own output folder:
  ``signoff run signoff/kv_core_1g2.toml --only slack,clocks,sdc,electrical`` and the same for
  ``calypso_kvc_1g2``. kv_core's 1.2 GHz budgets were first derived (``derive_budgets.py --grade 1g2``) from
  the flat run below.
- Flat timing of both levels at 833 ps (``make check-flat FLAT_GRADE=1g2``), every mode at SS and FF.
- The timing record (``scripts/timing_record.tcl``, now ``make timing-record``) at SS in func: both levels
  flat, and kv_core alone with its 1.2 GHz budgets; tables by ``scripts/slack_bins.py``.

Figures
-------

========================= ======================== ===================== ==================
run                       setup (ps)               hold (ps)             ports
========================= ======================== ===================== ==================
flat, func and kvoff, SS  -49.2                    +27.5                 --
flat, func and kvoff, FF  +152.8                   +6.2                  --
flat, shift               +31.8 (SS)               +6.2 (FF)             --
kv_core_1g2 (sign-off)    -49.2, 150 of 12,968     met                   sdc, clocks pass
calypso_kvc_1g2           -34.7, 33 of 6,120;      met                   sdc, clocks pass
(sign-off)                in_ready -4.5;
                          kv_core's min period -53
flat at 909 ps (1.4)      +26.8                    +6.2                  --
========================= ======================== ===================== ==================

Hold does not move with the period. The top's sign-off reads kv_core through its timing view, whose minimum
period (886 ps, from kv_core's worst internal path) fails at 833 ps.

Endpoints by setup slack
------------------------

Both levels flat, func, SS, 833 ps:

====================== ====== ====== ======== ======== ===== ========
unit                   0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
====================== ====== ====== ======== ======== ===== ========
u_core/u_rotate        355    76     56       0        0     -49.2
u_paging               874    27     12       0        0     -34.7
port                   351    0      0        0        0     3.8
u_core/g_stage         8      0      0        0        0     9.6
u_core/u_egress        147    0      0        0        0     15.5
u_core/u_compress      95     0      0        0        0     16.4
u_core/rotate_slots    4      0      0        0        0     16.8
u_core/u_ingress       38     0      0        0        0     26.4
u_core (own registers) 1      0      0        0        0     30.7
u_core/u_packer        16     0      0        0        0     63.0
u_regs                 1      0      0        0        0     77.7
u_apb                  2      0      0        0        0     97.8
u_core/g_outlier       1      0      0        0        0     99.2
====================== ====== ====== ======== ======== ===== ========

kv_core alone with its 1.2 GHz budgets, func, SS, 833 ps:

====================== ====== ====== ======== ======== ===== ========
unit                   0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
====================== ====== ====== ======== ======== ===== ========
u_core/u_rotate        360    76     56       0        0     -49.2
u_core/u_egress        185    7      1        0        0     -31.5
u_core/rotate_slots    4      0      1        0        0     -28.3
u_core/u_compress      103    2      2        0        0     -26.8
u_core (own registers) 0      1      0        0        0     -13.7
u_core/g_stage         5      3      0        0        0     -11.1
u_core/u_ingress       76     0      0        0        0     2.8
u_core/u_packer        24     0      0        0        0     16.0
u_core/g_outlier       2      0      0        0        0     54.7
port                   37     0      0        0        0     64.5
====================== ====== ====== ======== ======== ===== ========

At 909 ps the same flat run has no endpoint below 0 (rotation lanes +26.8, paging +39.7).

Worst path of each unit
-----------------------

Both levels flat, func, SS, 833 ps. Launch is the clock's arrival and the clock-to-output delay; cells and
wires are the data path after it.

======================= ======= ============================================= ====== ========= ======
unit                    slack   path                                          launch cells     wires
======================= ======= ============================================= ====== ========= ======
kv_core rotation        -49.2   key_q[4] (key-beat flag) to pair 0's shift[4]  334.7 747.7/20  10.2
top paging              -34.7   tag_q[1] to page table bank 1 wd_in[27]        381.0 574.7/16  20.4
kv_core stage page 0    +9.6    m_axi_wready to the page memory's ce_in        698.9 284.5/10  17.5
kv_core egress          +15.5   top rst_n_q to a lane gate's enable            320.7 548.1/13  33.3
kv_core compress        +16.4   top1_value[3] to top3_value[10] (stats merge)  445.1 610.3/16  6.9
kv_core ingress         +26.4   in_pos[11] to main_match                       661.9 328.1/10  2.6
kv_core idle            +30.7   top rst_n_q to kv_idle                         321.1 618.5/15  36.9
kv_core packer          +63.0   top rst_n_q to a slice gate's enable           320.7 530.2/12  35.1
top registers           +77.7   APB address hold to refused_q                  151.1 618.4/15  14.9
top ports               +3.8    clamp_open to in_ready (the clamp enable)      335.9 350.7/12  25.4
======================= ======= ============================================= ====== ========= ======

kv_core alone adds what its budgets leave out: with the top's reset at 435 ps after the mean clock (424.5 ps in
the flat run, from the top's rst_n_q through the reset tree of the whole top and an AND with the sequencer's
reset), kv_core's reset paths miss: egress lane gates -31.5, rotate_slots -28.3, compress gates -26.8,
kv_idle -13.7. m_axi_wready at its 481 ps budget misses at stage page 0 (-11.1 at ce_in, -6.3 at the gate's
enable) and stage page 3 (-3.9); ingress in_pos to main_match has +2.8.

The rotation lanes miss in nearly every stage, each by 30 to 49 ps: the key-beat isolation into the exponent
compare (-49.2) and into the products (-40.3), the products from the phase registers alone (-37.3), the
phase multiply (-39.8), the sums' 34-bit add and subtract (-41.1), normalization (-34.2) and rounding into the
output bank (-24.6). Each stage holds 700 to 750 ps of cells, which was the 909 ps clock's share.

Paging misses where deep logic stands before long wires: the page table's write row (a mux of five levels, then
eight buffers over the wire to the four memories) and the valid-bit writes (the free-list count decoded in
three AND levels, then a fanout over 32 groups of flops, -30.6 at 27 endpoints).

Ports, port registers and memory gates
--------------------------------------

- Ports against the 1.2 GHz budgets: sign-off's sdc check passes at both levels; the flat run has 0 of
  kv_core's ports beyond its budgets (by construction, since they were derived from it). The top's worst port
  is in_ready at +3.8 flat (-4.5 at sign-off, the top alone), through the clamp enable's fanout.
- Port registers against the clock check's window (5% of 833 ps, 41.65 ps): in the flat run the 1,779 port
  registers on clk lie within 34.7 ps of the mean at SS (the pass-through's first stage, early) and 14.4 ps at
  FF. Sign-off's clocks check passes at both levels.
- Memory gates' enables: at kv_core alone the stage page gates' enables from m_axi_wready (-6.3, -3.9) and
  the egress and compress gates' enables from rst_n (-31.5, -26.8); flat, the worst gate enable is +15.5.
