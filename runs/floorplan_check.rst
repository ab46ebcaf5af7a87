Floorplan check on a bad input
==============================

``flow/check_floorplan.tcl`` holds a placed level to its floorplan and scan targets: the outline and its
utilization, keep-outs round the macros, pins by edge, macro positions, orientations and the side their pins
face, fixed macros, the routing layers, the scan chains, which it walks through the netlist from each
``scan_in`` bit to its ``scan_out`` bit, and at the top whether the KV clock gate stands at kv_core's clock
pin. On the placed levels it reads 16 of 16 at both kv_core and calypso_kvc.

To see it fail, K0 (``g_stage[0].u_page.u_ram``) was turned from MY to R0 in a copy of kv_core's placed
database, and the check was run on that copy. It failed, and exited 1:

::

    FAIL: keep-outs round the macros: 4618 cells inside
    FAIL: g_stage\[0\].u_page.u_ram on the west edge, pins east (R0)
    check_floorplan kv_core: 14 passed, 2 failed

Its first runs on the good placement also failed, on its own faults: a chain walk that stopped at the first
repair buffer of a shared scan net, and an inverter tree deeper than the walk's limit in front of two
``scan_out`` ports. The walk now follows buffers and inverters up to 16 deep. One real miss was found the same
way: kv_core's ``st_framing`` pin had landed on the north edge, because it matched none of the floorplan's pin
groups; every pin that no group names now goes to the south-east edge.
