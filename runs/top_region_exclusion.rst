Top placement: regions keep other cells out
===========================================

The first placement of the top gave a worst setup slack of -601.7 ps. The top's RTL was then incomplete, so
this run placed a provisional top netlist with the real ports, clamps, pass-through and memories around
kv_core; its figures are not the design's, but the fault it showed was the flow's.

::

    Startpoint: u_pass.stage2[286]$_DFF_P_
    Endpoint: act_out[286] (output port clocked by clk)
     171.82  171.82 ^ u_pass.stage2[286]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     163.92  335.74 ^ rebuffer2194/Y (BUFx2_ASAP7_75t_R)
       ...
            -601.65   slack (VIOLATED)

and slews up to 850 ps on the AXI clamps. The second-stage flop stood at x = 40 um, at the west end of the
band, and repair buffers for band nets stood in the north strip. Two things caused it. The floorplan built
four regions (both pass-through stages, the clamps and the paging logic) that together covered the whole band,
and cells outside a region may not enter it, so everything else was pushed out of the band. And the scan swap
ran after the regions were made: it builds each flop anew, so the new flops belonged to no region, and the
pass-through stages went wherever there was room.

The floorplan now swaps scan flops first and keeps regions only for the two pass-through stages, 30 um wide at
each end of the band and 6 um in from the pins so that the port buffers fit between. The clamps, paging,
sequencer and bridge are placed freely, and come to rest under kv_core's AXI pins and at the east end.

============================ ============ ===========
figure                       before       after
============================ ============ ===========
WNS (ps)                     -601.7       -8.8
TNS (ps)                     -117,194     -14.7
max slew violations          over 1,000   0
============================ ============ ===========
