# kv_core floorplan: stage pages on the west and east edges, outlier lists at the south centre
source flow/setup.tcl
source flow/save.tcl
source flow/outline.tcl

# die is kv_core's rectangle in the top; rows stop half a micron inside it
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $kv_width $kv_height] \
    -core_area [list $margin $margin [expr {$kv_width - $margin}] [expr {$kv_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core [ord::get_db_core]
set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set centre [expr {($left + $right) / 2}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# stage pages: keys K0, K1 stacked on the west edge with pins facing east, values V0, V1 on the east edge with
# pins facing west, both stacks against the north edge. The wrappers sort keys first.
lassign [macros_of fakeram7_64x256] key0 key1 value0 value1
# Stacked pages stand four rows apart: abutting, the router found no legal way into the M4 pins at the seam.
set page_width 33.25
set page_height 46.8
set seam 1.08
set lower [expr {$top - 2 * $page_height - $seam}]
place_macro -macro_name $key1 -location [list $left [expr {$top - $page_height}]] -orientation MY
place_macro -macro_name $key0 -location [list $left $lower] -orientation MY
place_macro -macro_name $value1 -location [list [expr {$right - $page_width}] [expr {$top - $page_height}]] -orientation R0
place_macro -macro_name $value0 -location [list [expr {$right - $page_width}] $lower] -orientation R0

# outlier lists either side of the AXI mux's channel at the south centre, pins facing it
lassign [macros_of fakeram7_128x64] key_outliers value_outliers
set list_width 16.72
set channel 16.2
set list_y [expr {$bottom + 12.96}]
place_macro -macro_name $key_outliers -location [list [expr {$centre - $channel / 2 - $list_width}] $list_y] -orientation MY
place_macro -macro_name $value_outliers -location [list [expr {$centre + $channel / 2}] $list_y] -orientation R0

# keep-outs: no cell within 2 um of a memory, so its pins stay reachable
set halo 2.0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($left, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max($bottom, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min($right, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min($top, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# taps and end caps, rows cut around the memories
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# pins: ingress north, AXI at the south centre under the mux, clock, reset and scan south west, and the rest
# (paging, sequencer, registers) south east toward the band's east end
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
proc ports_like {patterns {others {}}} {
    set found {}
    foreach port [[ord::get_db_block] getBTerms] {
        set name [$port getName]
        if {[matches $name $patterns] && ![matches $name $others]} {
            lappend found $name
        }
    }
    return $found
}
set third [expr {$kv_width / 3}]
set_io_pin_constraint -pin_names [ports_like in_*] -region top:[expr {$third}]-[expr {2 * $third}]
set_io_pin_constraint -pin_names [ports_like m_axi_*] -region bottom:[expr {$centre - 32}]-[expr {$centre + 32}]
set_io_pin_constraint -pin_names [ports_like {clk rst_n scan_*}] -region bottom:2-[expr {$centre - 36}]
set_io_pin_constraint -pin_names [ports_like * {in_* m_axi_* clk rst_n scan_*}] -region bottom:[expr {$centre + 36}]-[expr {$kv_width - 2}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

source flow/scan_swap.tcl

save_stage 2_floorplan
