Top grid: the shared ground
===========================

The top's grid has a core grid for the always-on area (VDD and VSS on M1, M2, M5 to M9) and a grid over
kv_core's instance that puts VDD_KV and VSS on M8 and M9 and lands on the partition's M7 straps. The first
build reported kv_core's ground cut off:

::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 0 cell and 1 block pins.
    [ERROR PSM-0069] Check connectivity failed on VSS.

pdngen cuts the core grid's straps at the partition and keeps each grid's VSS apart, so the partition's VSS
straps touched nothing of the top's. The M9 straps of both grids now have the same pitch, spacing and offset,
so that their VSS straps line up, and the grid script carries each of the partition's VSS straps over the gap
to the top's strap at the same x, in the band and in the north strip. VDD_KV has no strap outside the
partition, and its M9 straps are made its pins.

The M9 straps were later set in pairs under the bump columns (power 4 um west of a column's centre, VSS 4 um
east, 20 um pitch), so that every bump's 16 um landing covers a strap of its own net; the grid step writes the
feed points for sign-off (``build/calypso_kvc/power_sources.toml``): 4 VDD bumps, 6 VDD_KV bumps and 10 VSS
bumps, as planned. That moved the straps and left 7 joins.

::

    pdn: 7 joins between the partition's ground and the top's
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VDD_KV are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Not yet checked: static IR drop, which needs the bump positions as feed points in the sign-off configuration,
and the deck's via spacing on V6 to V8, where the cut pitches follow the kit's spacing rules (0.08 um on V6
and V7, 0.114 um on V8) but no DRC has run.
