# calypso_kvc power grid: VDD rails and straps over the always-on area, and an M8 and M9 mesh that carries VDD
# there and VDD_KV over kv_core, landing on the partition's M7 straps
source flow/setup.tcl
source flow/save.tcl

# kv_core's supply pins go to VDD_KV; its rule comes first, because the first rule that matches a pin wins
add_global_connection -net VDD_KV -inst_pattern {^u_core$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_KV

# bumps: a 40 um array centred on the die, power and VSS alternating both ways, power at the bottom left
set die [[ord::get_db_block] getDieArea]
set core [ord::get_db_core]
proc bump_positions {low high} {
    set size [expr {$high - $low}]
    set count [expr {int(($size - 16.0) / 40.0) + 1}]
    set first [expr {($low + $high) / 2.0 - 20.0 * ($count - 1)}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [expr {$first + 40.0 * $index}]
    }
    return $positions
}
set bump_x [bump_positions [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die xMax]]]
set bump_y [bump_positions [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die yMax]]]

# M8 and M9 carry power only, and the kit gives them 0.4 ohm a square, so they are covered as far as the rules
# let them be: straps of 2 um (M8's widest) with 1 um between, VDD and VSS alternating at a 6 um pitch. A bump's
# 16 um landing then always covers two straps of its own net. With straps of 1.6 um at a 20 um pitch the
# memory column, 44 mA from its one bump, dropped 11% (the top's second full sign-off run).
set strap_width 2.0
set strap_spacing 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_spacing)}]
set strap_offset 1.0

# always-on cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS} -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches: V6 and V7 cuts need 45 nm between them and V8 cuts 57 nm, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# kv_core: VDD_KV and VSS on M8 and M9 over its rectangle, down onto its M7 straps. The grid keeps 0.5 um from
# the top's: with 1 um or more, the grid builder's repair of the partition's ground, which the top's ground
# reaches only through the joins below, failed (PDN-0179) at this strap pitch.
define_pdn_grid -name partition -voltage_domains CORE -macro -instances {^u_core$} -grid_over_boundary -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -nets {VDD_KV VSS}
add_pdn_stripe -grid partition -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -nets {VDD_KV VSS} -starts_with POWER
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch {0.114 0.114}

# page table and free list: supply pins on M4. Over each memory, M5 straps five times as dense as the core's
# take its current from every pin row, and M6 straps at half the core's pitch and M7 straps at a sixth of it
# carry it to the M8 mesh; with the core's M5 alone the upper row sat 20 mV below the column's bump. The grid
# reaches 0.5 um past a memory's sides, so that no strap of it lands in the 4.5 um channel between two
# memories, where it could not reach the M6 straps (PDN-0110).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {0.5 2.0 0.5 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -pitch 1.62 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid memories -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

# VSS is shared, but pdngen keeps the partition's ground straps apart from the top's. Each VSS strap of the
# partition on M9 is carried on over the gap to the top's VSS strap at the same x, in the band and the strip.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set partition [[$block findInst u_core] getBBox]
set ground [$block findNet VSS]
set inside {}
set outside {}
foreach wire [$ground getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box yMin] >= [$partition yMin] && [$box yMax] <= [$partition yMax]} {
            lappend inside $strap
        } else {
            lappend outside $strap
        }
    }
}
set joins [odb::dbSWire_create $ground ROUTED]
set joined 0
foreach strap $inside {
    lassign $strap x0 y0 x1 y1
    foreach other $outside {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 != $x0 || $ox1 != $x1} continue
        if {$oy1 <= $y0} {
            odb::dbSBox_create $joins $layer $x0 $oy1 $x1 $y0 STRIPE
            incr joined
        } elseif {$oy0 >= $y1} {
            odb::dbSBox_create $joins $layer $x0 $y1 $x1 $oy0 STRIPE
            incr joined
        }
    }
}
puts "pdn: $joined joins between the partition's ground and the top's"

# VDD_KV comes from its own bumps: its M9 straps become pins, as the core grid's do
set switched [$block findNet VDD_KV]
$switched setSpecial
set port [odb::dbBTerm_create $switched VDD_KV]
$port setIoType INOUT
$port setSigType POWER
set pin [odb::dbBPin_create $port]
$pin setPlacementStatus FIRM
foreach wire [$switched getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
# feed points for sign-off's drop analysis: under each bump's 16 um landing, every M9 strap of its net that lies
# wholly inside the landing, with a point every 2 um along it
proc straps_under {net x0 x1} {
    set layer [[ord::get_db_tech] findLayer M9]
    set found {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box xMin] >= [ord::microns_to_dbu $x0] && [$box xMax] <= [ord::microns_to_dbu $x1]} {
                lappend found $box
            }
        }
    }
    return $found
}
set sources [open $build/power_sources.toml w]
puts $sources "# Written by flow/calypso_kvc/pdn.tcl from the die and the grid: feed points under each bump."
puts $sources "\[power\]"
set partition_box [[$block findInst u_core] getBBox]
foreach net {VDD VDD_KV VSS} {
    set points {}
    set row 0
    foreach y $bump_y {
        set column 0
        foreach x $bump_x {
            set power [expr {($row + $column) % 2 == 0}]
            set over_partition [expr {[ord::microns_to_dbu $x] > [$partition_box xMin] && [ord::microns_to_dbu $x] < [$partition_box xMax] &&
                                      [ord::microns_to_dbu $y] > [$partition_box yMin] && [ord::microns_to_dbu $y] < [$partition_box yMax]}]
            set bump_net [expr {$power ? ($over_partition ? "VDD_KV" : "VDD") : "VSS"}]
            if {$bump_net eq $net} {
                foreach box [straps_under $net [expr {$x - 8.0}] [expr {$x + 8.0}]] {
                    set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    for {set step -7.0} {$step <= 7.0} {set step [expr {$step + 2.0}]} {
                        set point_y [expr {$y + $step}]
                        if {[ord::microns_to_dbu $point_y] < [$box yMin] || [ord::microns_to_dbu $point_y] > [$box yMax]} continue
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
            incr column
        }
        incr row
    }
    if {[llength $points] == 0} { error "no feed point for $net" }
    puts "pdn: [llength $points] feed points for $net"
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

check_power_grid -net VSS
check_power_grid -net VDD
check_power_grid -net VDD_KV

save_stage 3_pdn
