# Decoupling cells beside the clock tree and the busiest logic, before detailed routing
#
# The caller sets decap_units, name patterns of the busiest logic. Every free gap in a row that touches a clock
# buffer, inverter or gate is filled with decap cells from the touching edge, and then every gap that touches a
# cell of decap_units, up to decap_max_sites sites a gap. The rest of each row gets fillers as before.

set decap_max_sites 22
set decap_masters {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0
set row_extent [dict create]
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set box [$row getBBox]
    dict lappend row_extent $y [$box xMin] [$box xMax]
}

# occupied spans of each row: cells, blockages and regions' edges
set occupied [dict create]
proc decap_occupy {x0 y0 x1 y1} {
    global occupied row_extent row_height
    dict for {y extent} $row_extent {
        if {$y + $row_height <= $y0 || $y >= $y1} continue
        dict lappend occupied $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    decap_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# placement regions' boxes: a decap cell takes its neighbour's region, so its gap stays on the same side of
# every region edge
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc decap_clip {y x x0 x1} {
    global region_boxes row_height
    foreach box $region_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y + $row_height <= $by0 || $y >= $by1} continue
        if {$x >= $bx0 && $x <= $bx1} {
            set x0 [expr {max($x0, $bx0)}]
            set x1 [expr {min($x1, $bx1)}]
        } elseif {$bx0 >= $x} {
            set x1 [expr {min($x1, $bx0)}]
        } else {
            set x0 [expr {max($x0, $bx1)}]
        }
    }
    list $x0 $x1
}

# cells that take decap, in order: the clock tree, then the busiest logic
set clock_cells {}
set busy_cells {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name] || [[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock 0
    if {[string match ICG* $master_name]} {
        set clock 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        lappend clock_cells $inst
        continue
    }
    foreach pattern $decap_units {
        if {[string match $pattern [$inst getName]]} {
            lappend busy_cells $inst
            break
        }
    }
}

# the free span of a row that starts or ends at x, or an empty list
proc decap_gap {y x side} {
    global occupied row_extent
    set spans [lsort -integer -index 0 [dict get $occupied $y]]
    set extent [dict get $row_extent $y]
    set free_left [lindex $extent 0]
    set free_right [lindex $extent end]
    foreach span $spans {
        lassign $span x0 x1
        if {$side eq "right" && $x0 >= $x} {
            set free_right [expr {min($free_right, $x0)}]
            break
        }
        if {$side eq "left" && $x1 <= $x} {
            set free_left [expr {max($free_left, $x1)}]
        }
        if {$x0 < $x && $x1 > $x} { return {} }
    }
    if {$side eq "right"} { return [list $x $free_right] }
    return [list $free_left $x]
}

set decap_count 0
set decap_area 0.0
set by_reason [dict create clock 0 busy 0]
proc decap_fill {inst reason} {
    global block db occupied row_extent site_width decap_masters decap_max_sites decap_count decap_area by_reason
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $row_extent $y]} return
    set orient [$inst getOrient]
    foreach side {left right} {
        set x [expr {$side eq "left" ? [$box xMin] : [$box xMax]}]
        set gap [decap_gap $y $x $side]
        if {![llength $gap]} continue
        lassign [decap_clip $y $x {*}$gap] x0 x1
        if {$x1 - $x0 < $site_width} continue
        set sites [expr {min(($x1 - $x0) / $site_width, $decap_max_sites)}]
        foreach master_name $decap_masters {
            set master [$db findMaster $master_name]
            set width [expr {[$master getWidth] / $site_width}]
            while {$sites >= $width} {
                set cell [odb::dbInst_create $block $master "decap_${reason}_$decap_count"]
                set left [expr {$side eq "left" ? $x1 - $width * $site_width : $x0}]
                $cell setOrient $orient
                $cell setLocation $left $y
                $cell setPlacementStatus PLACED
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] addInst $cell
                }
                dict lappend occupied $y [list $left [expr {$left + $width * $site_width}]]
                if {$side eq "left"} {
                    set x1 $left
                } else {
                    set x0 [expr {$left + $width * $site_width}]
                }
                incr sites -$width
                incr decap_count
                dict incr by_reason $reason
                set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            }
        }
    }
}

foreach inst $clock_cells {
    decap_fill $inst clock
}
foreach inst $busy_cells {
    decap_fill $inst busy
}
global_connect
puts [format "decap: %d cells, %.1f um2; %d beside %d clock cells, %d beside %d cells of the busiest logic" \
    $decap_count $decap_area [dict get $by_reason clock] [llength $clock_cells] [dict get $by_reason busy] [llength $busy_cells]]
