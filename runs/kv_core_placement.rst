kv_core placement
=================

The first floorplan and placement of kv_core from its complete RTL (``make place``), at SS with ideal clocks.
The stage pages stand in two columns against the west and east edges, flush with the north edge, keys mirrored
so that their pins face east, and the outlier lists sit either side of a 16 um channel at the south centre.
Ingress pins are on the north edge, AXI pins at the south centre, and the ports to the top's paging,
sequencer and registers in the south east.

============================ ==================================================
item                         result
============================ ==================================================
die                          156.6 x 109.1 um, 68% used by cells and memories
setup (SS, ideal clock)      WNS 0 ps, TNS 0 ps; worst endpoint +10.3 ps
hold (before any tree)       -10.2 ps
global route check           43 overflows of 1,663,371 (29% of resources used)
scan                         5,850 flops in 32 chains of 177 to 183
floorplan check              16 passed, 0 failed
equivalence                  RTL = synthesis, synthesis = placement (scan_en low)
early sign-off               lock, placement, exceptions, constrained, sdc pass
============================ ==================================================

The worst setup endpoints are the AXI input ``m_axi_wready`` into ``u_egress.beats_staged`` (+10.3 ps), the
rotation lanes' phase multiply (+19.1 ps) and ``cfg_pool_base`` into the egress queue (+19.8 ps):

::

    Startpoint: m_axi_wready (input port clocked by clk)
    Endpoint: u_egress.beats_staged[1]$_SDFF_PP0_
              10.32   slack (MET)

Cells gather thinnest in front of the stage pages' pins, where the global placer leaves room for their 256-bit
buses (see the picture, ``build/kv_core/kv_core.png``). The port budgets given to kv_core are the top's plus
what the top spends on its side; they are written in ``constraints/kv_core.common.sdc`` and in
``signoff/kv_core.toml``.

Not yet run: the clock tree, hold repair at FF, routing, and a sign-off run with parasitics. The hold figure
has no meaning before the tree.
