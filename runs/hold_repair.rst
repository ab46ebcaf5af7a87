Hold repair by class
====================

The fourth full runs (layouts of commit 86115ef) signed off with 6,575 hold cells over both levels, 543 um2 or
about 13.5% of all instances, against the 3,000 that the specification had budgeted from the design review's
finding R10. We split them by the class of path that each one mends, found the cause of each class in the flow,
and fixed it there. Both levels were then built again (the fifth runs) and signed off.

Classes
-------

``make hold-classes`` (``flow/hold_classes.tcl``) reads a level's final database at FF with its extracted
wires and the layout's constraints, in which ``scan_en`` is free. It walks forward from every chain of hold
cells (named ``hold*`` by the repair) to the endpoints behind it and puts the chain in the first class that
fits: a memory input, a scan input (SI), a path from or to one of the partition's ports (at the top, the pins
of ``kv_core``), the pass-through (``u_pass``), the top's own ports, or the rest. It then takes every hold cell
out and times the same endpoints again on the wire estimates that the tree stage repairs on, which gives the
worst slack before repair and how many endpoints miss there. Its endpoint counts include every pin behind a
repaired net, so they run higher than the number of endpoints that needed repair.

Before, from the databases of commit 86115ef with that commit's constraints:

============== ============ ========= ======== ========= =========== ============ ===========
level          class        endpoints cells    area um2  routed (ps) without (ps) miss without
============== ============ ========= ======== ========= =========== ============ ===========
kv_core        memory       775       1,003    83.8      +21.2       -20.7        180
kv_core        scan         2,391     2,528    192.4     +14.8       -37.7        46
kv_core        ports        6,082     262      24.6      +12.6       -33.5        96
kv_core        rest         337       277      21.2      +20.1       -22.9        57
calypso_kvc    memory       47        42       3.3       +20.9       +0.2         0
calypso_kvc    scan         88        103      7.9       +21.7       -41.1        3
calypso_kvc    ports        10        10       0.7       +26.2       +18.4        0
calypso_kvc    pass-through 512       2,274    203.1     +21.6       -47.8        512
calypso_kvc    top ports    3         29       2.2       +13.5       -34.7        2
calypso_kvc    rest         50        47       4.2       +23.5       -4.3         1
============== ============ ========= ======== ========= =========== ============ ===========

Most cells went to endpoints that meet hold without them. In kv_core 1,003 memory cells served 180 endpoints
that miss, and 2,528 scan cells served 46. The causes, in the order of their weight:

- Margin. Every stage repaired to a margin on top of the 8 ps hold uncertainty: 12 ps at the tree, 10 ps on
  the global routes and 10 ps at the ECO on extracted wires. No limit asks for it, and the flow's final hold
  slack agreed with sign-off's to 0.1 ps at both levels. The tree and route stages repaired on wire estimates,
  and the ECO repaired again what the extracted wires moved.
- Buffer chains. The repair could only use buffers (``BUFx2``, about 11 ps each at FF), because the platform
  bars every ``xp`` cell and with them the delay cells ``HB1xp67`` to ``HB4xp67``. A 40 ps need took four.
- Scan order. Chains were stitched up each stripe by location alone, so consecutive flops often sat behind
  different clock gates, whose branches of the tree differ by tens of ps (a scan input 64.5 ps short at SS
  before repair, with its flop 40 ps later than the one before it).
- Memory clocks. Each memory was clocked from a copy of its nearest registers' leaf buffer, so with the
  registers. The memories need 50 ps of hold against about 30 ps of clock-to-output from those registers.
- The partition's ports. Every port of kv_core had a min budget of 0 ps, while the top's registers deliver
  the earliest data 37 to 100 ps after kv_core's mean clock arrival at FF (see the port budgets below).
- The pass-through. Its 512 first-stage flops take ``act_in`` straight into D under the top's locked min budget
  of 0 ps, and they sat at the far west end of the tree, 44 ps after the mean reference at SS and 29 ps at FF.

Fixes
-----

======================================================================== ==========================================
change                                                                   file
======================================================================== ==========================================
no hold margin at the tree and route stages, 3 ps at the ECO, which      ``flow/cts.tcl``, ``flow/route.tcl``,
covers flat timing across the levels; setup guarded by 5 ps at the ECO   ``flow/*/eco.tcl``
the delay cells ``HB1xp67`` to ``HB4xp67`` allowed for hold repair       the same
chains keep each clock gate's flops together, in the order that the      ``flow/scan_stitch.tcl``
gate's first flop comes up the stripe
a memory's clock buffer moves one level up the tree where its inputs     ``flow/cts.tcl``
have 40 ps of setup at the slow corner after the tree (five of six in
kv_core, all six at the top; the stage page with 26 ps stays)
kv_core's port budgets from the flat run, min budgets included           ``constraints/kv_core.*budgets*``
======================================================================== ==========================================

Experiments on kv_core from its placement (old port budgets) sorted the changes by weight: the margins alone
took it from 4,070 to 2,823 hold cells, delay cells then to 2,387 (146 um2) with detailed routing still clean,
and scan order with early memory clocks to 890. Without any hold repair at the tree stage the same run needed
1,150, so the tree stage keeps its repair.

For the pass-through we also tried hanging the first stage's leaf buffers one level up the tree. In a first
layout of the top with the other changes it moved 15 leaves, but each level is 47 to 55 ps at SS there, and in
flat timing the first stage and ``rst_n_q`` then arrived up to 54.7 ps before the mean, past the 45.4 ps limit on
port registers. With the move taken only where it brings a leaf nearer the mean, no leaf qualified, since the
new placement's tree already clocked the first stage 4 to 17 ps before the mean. The step was dropped. What remains
is the hold time of the first stage and the 8 ps uncertainty under the locked min budget of 0 ps at ``act_in``,
about one delay cell a bit.

After
-----

From the final databases of the fifth runs:

============== ============ ========= ======== ========= =========== ============ ===========
level          class        endpoints cells    area um2  routed (ps) without (ps) miss without
============== ============ ========= ======== ========= =========== ============ ===========
kv_core        memory       202       203      11.8      +14.8       +4.0         0
kv_core        scan         299       374      22.9      +13.6       -38.8        33
kv_core        ports        345       70       4.4       +22.0       -25.5        12
kv_core        rest         450       366      24.2      +19.2       -25.5        97
calypso_kvc    memory       0         0        0         --          --           0
calypso_kvc    scan         39        52       3.1       +7.3        -34.3        4
calypso_kvc    ports        0         0        0         --          --           0
calypso_kvc    pass-through 800       665      55.7      +0.3        -39.3        512
calypso_kvc    top ports    3         4        0.3       +12.9       -27.5        3
calypso_kvc    rest         56        77       4.5       +15.2       -6.0         3
============== ============ ========= ======== ========= =========== ============ ===========

Sign-off of both levels, before (commit 86115ef, from its clean ``make signoff``) and after (the fifth runs,
each level's sign-off with ``--record``), with the power of the bench's workload:

=============== ========== ========= ========== ============ ============= ==============
level           run        hold      hold area  power (mW)   worst hold    worst setup
                           cells     (um2)                   (ps)          (ps)
=============== ========== ========= ========== ============ ============= ==============
kv_core         before     4,070     322.0      47.0         +11.7         +1.0
kv_core         after      1,013     63.3       46.6         +7.6          +15.8
calypso_kvc     before     2,505     221.4      89.1         +13.6         +13.8
calypso_kvc     after      798       63.6       88.0         +7.5          +42.7
=============== ========== ========= ========== ============ ============= ==============

The top's power includes kv_core's. kv_core's setup after is against the port budgets from the flat run, and
before against the planned ones. Both levels' worst hold is at FF, in func and shift alike.

::

    SIGNOFF PASS kv_core: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=46.63 period_ns=0.909 setup_slack_ns=0.01582 hold_slack_ns=0.007626 ...
    SIGNOFF PASS calypso_kvc: 30 passed; not applicable: frozen, antenna, faults, record
    figures: ... power_mw=87.974 period_ns=0.909 setup_slack_ns=0.042726 hold_slack_ns=0.007533 ...

Hold slack stays at or above 0 at FF in every mode at both levels and in the flat run (``make check-flat``).
The figures through the memories rest on their typical-only views, so they are estimates. Not checked: the
class split at SS, where the report was read once on kv_core's old database only (memory +44.1, scan -64.5,
ports -55.9 and rest -27.3 ps worst without hold cells).
