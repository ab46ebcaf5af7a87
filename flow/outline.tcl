# outline of the block and its regions, from both levels' synthesized areas with scan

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
set core_area [expr {$area / $utilization}]

# sizes on a grid of four rows (1.08 um), which is also 20 sites
proc on_grid {value} {
    expr {round($value / 1.08) * 1.08}
}
set core_height [on_grid [expr {sqrt($core_area / $aspect)}]]
set core_width [on_grid [expr {$core_area / $core_height}]]

# regions of the top, in core coordinates: the band is set by the 512 pass-through pins a side, the column by
# three 256x32 memories and their channels
set band_height 32.4
set strip_height 6.48
set column_width 36.72
set kv_width [expr {$core_width - $column_width}]
set kv_height [expr {$core_height - $band_height - $strip_height}]
set kv_x 0.0
set kv_y $band_height
