# Spare-cell clusters among each unit's registers, after the timing-driven global placement
#
# The caller sets spare_units, a list of unit names and register name patterns, first match wins. Each cluster
# centre starts on a diamond lattice whose points reach spare_pitch um in Manhattan distance (neighbours lie
# twice that apart), so that every point of the core is within spare_pitch of one. A lattice point that no
# register is near is dropped, and a kept one moves to the median of the registers nearest to it unless that
# leaves one of them further than spare_pitch away. The cluster is then packed into the free box nearest to the
# register nearest to its centre, clear of taps, macros, blockages and other clusters, and named after the unit
# that owns most of its registers.

set spare_pitch 20.0

# kind master count tie: the inversion, decode, mux and state-bit fixes of a metal-only change, a late timing
# fix and a gated clock
set spare_mix {
    inv1   INVx1_ASAP7_75t_R    2 lo
    inv2   INVx2_ASAP7_75t_R    1 lo
    nand2  NAND2x1_ASAP7_75t_R  2 hi
    nor2   NOR2x1_ASAP7_75t_R   2 lo
    nand3  NAND3x1_ASAP7_75t_R  1 hi
    and2   AND2x2_ASAP7_75t_R   1 hi
    or2    OR2x2_ASAP7_75t_R    1 lo
    aoi22  AOI22x1_ASAP7_75t_R  1 lo
    oai22  OAI22x1_ASAP7_75t_R  1 lo
    ao22   AO22x1_ASAP7_75t_R   2 lo
    xor2   XOR2x1_ASAP7_75t_R   1 lo
    buf2   BUFx2_ASAP7_75t_L    1 lo
    buf4   BUFx4f_ASAP7_75t_L   1 lo
    sdff   SDFHx1_ASAP7_75t_R   2 lo
    icg    ICGx1_ASAP7_75t_L    1 lo
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# registers by unit
proc spare_unit_of {name} {
    foreach {unit patterns} $::spare_units {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $unit }
        }
    }
    return ""
}

set registers {}
foreach inst [$block getInsts] {
    if {![string match {SDF*} [[$inst getMaster] getName]]} continue
    set unit [spare_unit_of [$inst getName]]
    if {$unit eq ""} {
        error "spares: register [$inst getName] belongs to no unit"
    }
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit $inst]
}
if {![llength $registers]} {
    error "spares: no register placed"
}

proc manhattan {ax ay bx by} {
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# nearest centre of each register, as an index into centres
proc spare_assign {centres} {
    set owners {}
    foreach register $::registers {
        lassign $register x y
        set best -1
        set best_distance 1e9
        set index 0
        foreach centre $centres {
            set distance [manhattan $x $y {*}$centre]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lappend owners $best
    }
    return $owners
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# lattice over the registers' bounding box
set xs {}
set ys {}
foreach register $registers {
    lappend xs [lindex $register 0]
    lappend ys [lindex $register 1]
}
set x0 [tcl::mathfunc::min {*}$xs]
set x1 [tcl::mathfunc::max {*}$xs]
set y0 [tcl::mathfunc::min {*}$ys]
set y1 [tcl::mathfunc::max {*}$ys]
set lattice {}
set span [expr {int(ceil(($x1 - $x0 + $y1 - $y0) / $spare_pitch)) + 1}]
for {set a -$span} {$a <= $span} {incr a} {
    for {set b -$span} {$b <= $span} {incr b} {
        set x [expr {$x0 + ($a + $b) * $spare_pitch}]
        set y [expr {$y0 + ($a - $b) * $spare_pitch}]
        if {$x < $x0 - $spare_pitch || $x > $x1 + $spare_pitch || $y < $y0 - $spare_pitch || $y > $y1 + $spare_pitch} continue
        lappend lattice [list $x $y]
    }
}

# keep the lattice points that own registers, and move each to its registers' median where that keeps them near
set owners [spare_assign $lattice]
set members [dict create]
foreach register $registers owner $owners {
    dict lappend members $owner $register
}
set centres {}
set groups {}
foreach owner [lsort -integer [dict keys $members]] {
    set group [dict get $members $owner]
    set mx [median [lmap register $group { lindex $register 0 }]]
    set my [median [lmap register $group { lindex $register 1 }]]
    set worst 0
    foreach register $group {
        set worst [expr {max($worst, [manhattan [lindex $register 0] [lindex $register 1] $mx $my])}]
    }
    if {$worst <= $spare_pitch} {
        lappend centres [list $mx $my]
    } else {
        lappend centres [lindex $lattice $owner]
    }
    lappend groups $group
}

# a unit that owns no cluster gets one at its registers' median
proc spare_owner_unit {group} {
    set counts [dict create]
    foreach register $group {
        dict incr counts [lindex $register 2]
    }
    set best ""
    set best_count 0
    foreach unit [dict keys $counts] {
        if {[dict get $counts $unit] > $best_count} {
            set best $unit
            set best_count [dict get $counts $unit]
        }
    }
    return $best
}
set cluster_units [lmap group $groups { spare_owner_unit $group }]
foreach {unit patterns} $spare_units {
    if {$unit in $cluster_units} continue
    set own [lsearch -all -inline -index 2 $registers $unit]
    if {![llength $own]} {
        error "spares: unit $unit has no register"
    }
    lappend centres [list [median [lmap register $own { lindex $register 0 }]] [median [lmap register $own { lindex $register 1 }]]]
    lappend groups $own
    lappend cluster_units $unit
}

# the cells of one cluster, in four rows beside the register nearest to its centre
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set row_x0 [lindex [$row getOrigin] 0]
    set site_width [[$row getSite] getWidth]
}
set rows {}
foreach y [lsort -integer [dict keys $row_orient]] {
    lappend rows [list $y [dict get $row_orient $y]]
}
set tie_lo [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_hi [$db findMaster TIEHIx1_ASAP7_75t_R]

proc spare_row_index {y} {
    set index 0
    foreach row $::rows {
        if {[lindex $row 0] >= $y} { return $index }
        incr index
    }
    return [expr {[llength $::rows] - 1}]
}

# what a cluster must not overlap: fixed cells (taps, macros, blocks), hard blockages and other clusters; and
# the placement regions, which a cluster joins or stays out of
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set spare_obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend spare_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# the rows' spans at each height, since rows stop at macros and blocks
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set spare_regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend spare_regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
    }
}

proc spare_overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# The free box of width x row_count rows nearest to (ax, ay): its left edge and first row's index. Candidates
# go out in Manhattan rings of one row up or down and four sites left or right.
proc spare_box_clear {box region_name} {
    global spare_obstacles spare_regions core row_spans
    lassign $box x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} { return 0 }
    dict for {y spans} $row_spans {
        if {$y < $y0 || $y >= $y1} continue
        set inside 0
        foreach span $spans {
            if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
        }
        if {!$inside} { return 0 }
    }
    foreach obstacle $spare_obstacles {
        if {[spare_overlaps $box $obstacle]} { return 0 }
    }
    foreach region $spare_regions {
        lassign $region rx0 ry0 rx1 ry1 name
        if {$name eq $region_name} {
            if {!($x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1)} { return 0 }
        } elseif {[spare_overlaps $box [lrange $region 0 3]]} {
            return 0
        }
    }
    return 1
}

proc spare_free_box {ax ay width row_count group} {
    global rows row_x0 site_width row_height
    set region_name [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    set first [spare_row_index $ay]
    set column [expr {($ax - $width / 2 - $row_x0) / $site_width}]
    for {set ring 0} {$ring <= 400} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            set row_index [expr {$first + $dy}]
            if {$row_index < 0 || $row_index + $row_count > [llength $rows]} continue
            set y0 [lindex $rows $row_index 0]
            set y1 [expr {[lindex $rows [expr {$row_index + $row_count - 1}] 0] + $row_height}]
            set steps [expr {$ring - abs($dy)}]
            foreach step [lsort -unique [list $steps [expr {-$steps}]]] {
                set left [expr {$row_x0 + ($column + $step * 4) * $site_width}]
                if {[spare_box_clear [list $left $y0 [expr {$left + $width}] $y1] $region_name]} {
                    return [list $left $row_index]
                }
            }
        }
    }
    error "spares: no free box near ([expr {$ax / 1000.0}], [expr {$ay / 1000.0}]) um"
}

set serial [dict create]
set spare_list {}

# One cluster of the mix, in four rows from the row at (ax, ay) in dbu. Beside a register in a placement
# region, the cluster joins the region, since the legalizer keeps other cells out of it.
proc spare_cluster {unit ax ay group} {
    global block db rows site_width row_x0 spare_mix serial spare_list tie_lo tie_hi
    dict incr serial $unit
    set cluster "spare_${unit}_[dict get $serial $unit]"

    # ties first, then the mix
    set cells {}
    set lo_net [odb::dbNet_create $block "${cluster}_lo"]
    set hi_net [odb::dbNet_create $block "${cluster}_hi"]
    set inst [odb::dbInst_create $block $tie_lo "${cluster}_tielo"]
    [$inst findITerm L] connect $lo_net
    lappend cells $inst
    set inst [odb::dbInst_create $block $tie_hi "${cluster}_tiehi"]
    [$inst findITerm H] connect $hi_net
    lappend cells $inst
    foreach {kind master_name count tie} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${cluster}_${kind}_$index"]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] ne "INPUT"} continue
                $term connect [expr {$tie eq "hi" ? $hi_net : $lo_net}]
            }
            lappend cells $inst
        }
    }
    $lo_net setDoNotTouch 1
    $hi_net setDoNotTouch 1

    # packed in rows of about a quarter of their width, in the nearest free box of the core
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set width [expr {($total / 4 / $site_width + 1) * $site_width}]
    set packing {}
    set x 0
    set row_offset 0
    foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $width && $x > 0} {
            set x 0
            incr row_offset
        }
        lappend packing [list $inst $x $row_offset]
        incr x $cell_width
    }
    set row_count [expr {$row_offset + 1}]
    lassign [spare_free_box $ax $ay $width $row_count $group] left row_index
    foreach item $packing {
        lassign $item inst dx offset
        lassign [lindex $rows [expr {$row_index + $offset}]] row_y orient
        $inst setOrient $orient
        $inst setLocation [expr {$left + $dx}] $row_y
        $inst setPlacementStatus FIRM
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        lappend spare_list $inst
    }
    lappend ::spare_obstacles [list $left [lindex $rows $row_index 0] [expr {$left + $width}] \
        [expr {[lindex $rows [expr {$row_index + $row_count - 1}] 0] + $::row_height}]]
}

foreach centre $centres group $groups unit $cluster_units {
    lassign $centre cx cy
    set anchor [lindex $group 0]
    foreach register $group {
        if {[manhattan {*}[lrange $register 0 1] $cx $cy] < [manhattan {*}[lrange $anchor 0 1] $cx $cy]} {
            set anchor $register
        }
    }
    spare_cluster $unit [expr {int([lindex $anchor 0] * $dbu)}] [expr {int([lindex $anchor 1] * $dbu)}] \
        [[lindex $anchor 3] getGroup]
}
global_connect
puts "spares: [llength $centres] clusters, [llength $spare_list] cells"

# The clusters hold their boxes through the first legalizing; later repairs may then shift them a little.
proc spares_release {} {
    foreach inst $::spare_list {
        $inst setPlacementStatus PLACED
    }
}

# check_setup lists the spare flops' tied clock pins as unclocked: take those lines out, and the heading when
# they were all it counted
proc spares_filter_findings {findings} {
    set kept {}
    set spare_clocks 0
    foreach line [split $findings "\n"] {
        if {[regexp {^\s+spare_\S+_sdff_\d+/CLK$} $line]} {
            incr spare_clocks
            continue
        }
        lappend kept $line
    }
    set text [join $kept "\n"]
    regsub "Warning: There are $spare_clocks unclocked register/latch pins.\n?" $text "" text
    return $text
}

# After detailed placement: a register that moved out of reach gets a cluster of its own unit beside it, until
# every register is within limit um of a cluster's centre. Returns the number of clusters added.
proc spares_cover {limit} {
    global block dbu
    set added 0
    while {1} {
        set centres {}
        foreach inst [$block getInsts] {
            if {![regexp {^(spare_[a-z]+_\d+)_} [$inst getName] -> cluster]} continue
            set box [$inst getBBox]
            dict lappend centres $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set places {}
        dict for {cluster points} $centres {
            set xs {}
            set ys {}
            foreach {x y} $points {
                lappend xs $x
                lappend ys $y
            }
            lappend places [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        }
        set worst 0
        set worst_inst ""
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set best 1e9
            foreach {px py} $places {
                set best [expr {min($best, abs($x - $px) + abs($y - $py))}]
            }
            if {$best > $worst} {
                set worst $best
                set worst_inst $inst
            }
        }
        if {$worst <= $limit} break
        set unit [spare_unit_of [$worst_inst getName]]
        lassign [$worst_inst getLocation] x y
        puts [format "spares: %s is %.1f um from a cluster; a cluster of %s goes beside it" [$worst_inst getName] $worst $unit]
        spare_cluster $unit $x $y [$worst_inst getGroup]
        incr added
        if {$added > 20} {
            error "spares: registers still out of reach after 20 added clusters"
        }
    }
    if {$added} {
        global_connect
    }
    return $added
}
