Timing of the release 1.5 layouts at both grades
================================================

The final layouts (commit 3dfa4e4, kv_core's budgets of commit 6900450) timed from their sign-off runs' netlists and
extraction by ``make timing-record`` (``scripts/timing_record.tcl``, tables by ``scripts/slack_bins.py``), func at
SS: both levels flat with the top's constraints, and kv_core alone with its own budgets, at 1.2 GHz (833 ps) and
1.1 GHz (909 ps). The same tables for release 1.4's layouts at 833 ps are in the run record Timing of release 1.4
at 1.2 GHz. No endpoint misses at either grade.

Endpoints by setup slack
------------------------

Both levels flat, 833 ps (release 1.4: rotation lanes -49.2 ps, 132 endpoints below 0; paging -34.7 ps, 39):

================= ====== ====== ======== ======== ===== ========
unit              0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
================= ====== ====== ======== ======== ===== ========
u_paging          372    0      0        0        0     22.1
u_core/u_rotate   192    0      0        0        0     33.7
u_core/g_stage    8      0      0        0        0     35.0
port              138    0      0        0        0     38.1
u_core/u_egress   117    0      0        0        0     41.3
u_core/u_compress 40     0      0        0        0     64.1
u_core/u_ingress  9      0      0        0        0     68.3
================= ====== ====== ======== ======== ===== ========

kv_core alone, 833 ps (release 1.4: rotation lanes -49.2, egress -31.5, compress -26.8, stage pages -11.1):

================= ====== ====== ======== ======== ===== ========
unit              0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
================= ====== ====== ======== ======== ===== ========
u_core/g_stage    8      0      0        0        0     22.3
u_core/u_egress   160    0      0        0        0     28.5
u_core/u_rotate   192    0      0        0        0     33.7
port              71     0      0        0        0     46.7
u_core/u_ingress  13     0      0        0        0     48.3
u_core/u_compress 40     0      0        0        0     64.1
================= ====== ====== ======== ======== ===== ========

Both levels flat, 909 ps:

=============== ====== ====== ======== ======== ===== ========
unit            0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
=============== ====== ====== ======== ======== ===== ========
u_paging        52     0      0        0        0     64.1
u_core/g_stage  8      0      0        0        0     74.0
port            5      0      0        0        0     80.1
u_core/u_egress 23     0      0        0        0     80.3
=============== ====== ====== ======== ======== ===== ========

kv_core alone, 909 ps:

================ ====== ====== ======== ======== ===== ========
unit             0..100 -25..0 -50..-25 -75..-50 < -75 worst ps
================ ====== ====== ======== ======== ===== ========
u_core/g_stage   8      0      0        0        0     61.3
u_core/u_egress  62     0      0        0        0     67.5
port             8      0      0        0        0     81.7
u_core/u_ingress 1      0      0        0        0     90.3
================ ====== ====== ======== ======== ===== ========

Worst path of each unit at 833 ps
---------------------------------

Both levels flat. Launch is the clock's arrival and the clock-to-output delay; cells and wires are the data path
after it. The release 1.4 column is the same unit's worst path in the record before.

======================= ======= ============================================= ====== ========= ====== ===========
unit                    slack   path                                          launch cells     wires  release 1.4
======================= ======= ============================================= ====== ========= ====== ===========
top paging              +22.1   desc_ready to desc_entry[1][25]                691.7 332.4/9   16.1   -34.7
kv_core rotation        +33.7   smaller_kept[9] to magnitude[30] (the sums)    375.5 680.3/25  2.4    -49.2
kv_core stage page 0    +35.0   m_axi_wready to the page memory's ce_in        728.7 292.5/9   19.6   +9.6
top ports               +38.1   clamp_open to in_ready (the clamp enable)      339.3 345.2/12  23.1   +3.8
kv_core egress          +41.3   m_axi_wready to flag_end[1]                    728.7 271.2/11  7.4    +15.5
kv_core compress        +64.1   key_bias_sampled[0] to divide_shift[1]         434.0 587.0/14  3.9    +16.4
kv_core ingress         +68.3   in_pos[15] to main_match                       691.7 277.2/7   4.3    +26.4
======================= ======= ============================================= ====== ========= ====== ===========

The rotation lanes' worst path went from 747.7 ps of cells in 20 stages, through the key-beat isolation, to 680.3
ps in 25 stages in the sums' add stage: synthesis for 833 ps maps the same RTL into more, faster stages. Paging's
worst is now its descriptor input, whose budget shrank from 410 to 376 ps; the page table's write paths, the
record's worst, have more than 22 ps.
