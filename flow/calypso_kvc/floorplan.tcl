# calypso_kvc floorplan: always-on band, memory column and north strip round the kv_core block
source flow/setup.tcl
source flow/save.tcl
source flow/outline.tcl

# die with a margin of four rows for the pins
set margin 1.08
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# kv_core's pins lie on the tracks of its own die. Its origin here is on no track of M4 to M7, so the top's
# tracks on those layers are moved by the origin's remainder to meet the pins; M1 to M3 keep the cells' grid.
set block [ord::get_db_block]
set partition_x [ord::microns_to_dbu [expr {$margin + $kv_x}]]
set partition_y [ord::microns_to_dbu [expr {$margin + $kv_y}]]
foreach name {M4 M5 M6 M7} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    lassign [$grid getGridPatternX 0] x_offset - x_pitch
    lassign [$grid getGridPatternY 0] y_offset - y_pitch
    odb::dbTrackGrid_destroy $grid
    make_tracks $name \
        -x_offset [ord::dbu_to_microns [expr {($partition_x + $x_offset) % $x_pitch}]] -x_pitch [ord::dbu_to_microns $x_pitch] \
        -y_offset [ord::dbu_to_microns [expr {($partition_y + $y_offset) % $y_pitch}]] -y_pitch [ord::dbu_to_microns $y_pitch]
}

set left $margin
set bottom $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set band_top [expr {$bottom + $band_height}]
set strip_bottom [expr {$top - $strip_height}]
set column_left [expr {$left + $kv_width}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# kv_core, its pins facing the band and the north strip
set partition [lindex [macros_of kv_core] 0]
place_macro -macro_name $partition -location [list [expr {$left + $kv_x}] [expr {$bottom + $kv_y}]] -orientation R0 -exact

# page table and free list: two rows of three against the top of the east column, which leaves a pocket above
# the band for paging's read and write logic. The first and second of a row face each other across one
# channel, and the third faces the second's back across another.
set memory_width 8.36
set memory_height 42.0
set channel 4.5
set offsets [list 1.8 [expr {1.8 + $memory_width + $channel}] [expr {1.8 + 2 * ($memory_width + $channel)}]]
set orientations {MY R0 R0}
set rows [list [expr {$top - 2 * $memory_height - 8.64}] [expr {$top - $memory_height}]]
foreach name [macros_of fakeram7_256x32] index {0 1 2 3 4 5} {
    set x [expr {$column_left + [lindex $offsets [expr {$index % 3}]]}]
    set y [lindex $rows [expr {$index / 3}]]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations [expr {$index % 3}]]
}

# the KV clock gate right under kv_core's clock pin, in the band's top row free of the keep-out, so that the gated
# clock has no run of its own along the band
set partition_inst [$block findInst $partition]
set clock_pin [[$partition_inst findITerm clk] getBBox]
set clock_net [[$partition_inst findITerm clk] getNet]
foreach term [$clock_net getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
}
set gate_y [ord::microns_to_dbu [expr {$band_top - 1.0 - 0.54}]]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    if {[lindex $origin 1] > $gate_y || [lindex $origin 1] + [[$row getSite] getHeight] <= $gate_y} continue
    set site [[$row getSite] getWidth]
    set gate_x [expr {[lindex $origin 0] + ([$clock_pin xMin] - [lindex $origin 0]) / $site * $site}]
    $gate setOrient [$row getOrient]
    $gate setLocation $gate_x [lindex $origin 1]
    $gate setPlacementStatus FIRM
    puts "clock gate [$gate getName] at [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns [lindex $origin 1]]"
}

# keep-outs: 2 um round the memories, 1 um round kv_core
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set halo [expr {[[$inst getMaster] getName] eq "kv_core" ? 1.0 : 2.0}]
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($left, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max($bottom, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {min($right, [ord::dbu_to_microns [$box xMax]] + $halo)}] \
        [expr {min($top, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

# The north strip holds ingress alone: paging logic there, pulled up by the upper row's pins, crowded the
# corner where the strip meets the column.
create_blockage -soft -region [list [expr {$column_left - 24}] $strip_bottom $column_left $top]

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# scan flops before the regions take their members
source flow/scan_swap.tcl

# placement regions in the always-on area. Cells outside a region stay out of it, so regions are kept to the
# pass-through stages and leave the pins' own edge free for the port buffers.
proc fence {name box members} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "fence $name: [llength $members] cells"
}
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# the flop behind a net, through buffers and inverters
proc flop_behind {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst [driver_of $net]
        if {$inst eq ""} { return "" }
        if {[$inst findITerm CLK] ne "NULL"} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# pass-through: the first stage at the west end and the second at the east end of the band
set stage1 {}
set stage2 {}
foreach port [$block getBTerms] {
    if {![string match act_out* [$port getName]]} continue
    set second [flop_behind [$port getNet]]
    lappend stage2 $second
    lappend stage1 [flop_behind [[$second findITerm D] getNet]]
}
set centre [expr {$left + $kv_width / 2}]
fence pass_in [list [expr {$left + 6}] $bottom [expr {$left + 36}] $band_top] $stage1
fence pass_out [list [expr {$right - 36}] $bottom [expr {$right - 6}] $band_top] $stage2

# Pins stay where release 1.1 put them (pass-through west and east within the band, ingress north over
# kv_core's own, the rest south), so that chip integration keeps its floorplan.
set tech [[ord::get_db] getTech]
set placed 0
set file [open flow/calypso_kvc/pins.txt]
while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "pins: no port $name"
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
}
close $file
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![llength [$port getBPins]]} {
        error "pins: port [$port getName] has no place in release 1.1"
    }
}
puts "pins: $placed placed as in release 1.1"

save_stage 2_floorplan
