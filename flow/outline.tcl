# outline of the block and its regions, and the synthesized area with scan that the floorplan check holds to it

# 53% utilization at 1.3:1 east-west, memories at their LEF size
set utilization 0.53
set aspect 1.3
set area 0.0
foreach name {kv_core calypso_kvc} {
    source $::env(BUILD_DIR)/$name/synth_area.tcl
    set area [expr {$area + $cell_area($name)}]
    dict for {master count} $macros($name) {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + $count * [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    }
}

# The outline was fixed at RTL freeze. The areas measured then (kv_core 3,753.4 um2 and the top 1,758.6 um2
# with scan, and the memories) at 53% and 1.3:1 gave 189.00 x 145.80 um of core on a grid of four rows
# (1.08 um). The floorplan check holds later synthesis to the same utilization.
set core_width 189.00
set core_height 145.80

# regions of the top, in core coordinates: the band is set by the 512 pass-through pins a side, the column by
# three 256x32 memories and their channels
set band_height 32.4
set strip_height 6.48
set column_width 36.72
set kv_width [expr {$core_width - $column_width}]
set kv_height [expr {$core_height - $band_height - $strip_height}]
set kv_x 0.0
set kv_y $band_height
