# Release 1.1: the free-list low mark, as a functional ECO on the top's routed database of release 1.0
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
global_route -start_incremental

# names as the database holds them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added {}
set removed {}
set touched {}

# new registers, as scan flops like every other
set register_of {}
foreach entry $eco_new_registers {
    lassign $entry name master output data
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $master -> drive vt]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend added $flop
    dict set register_of $name $flop
}
puts "eco: [llength $eco_new_registers] registers added"

# the net in the database that each leaf of the new cones stands for
set net_of {}
set taps {}
set anchor {}
set tap_master BUFx2_ASAP7_75t_R
set tie_count 0
foreach entry $eco_leaves {
    lassign $entry net kind what pin
    switch $kind {
        register {
            if {[dict exists $register_of $what]} {
                set term [[dict get $register_of $what] findITerm $pin]
            } else {
                set term [[find_inst $what] findITerm $pin]
            }
            set target [$term getNet]
            if {$target eq "NULL"} {
                set target [odb::dbNet_create $block "eco_low_mark_[dict size $net_of]_q"]
                $term connect $target
            }
        }
        macro {
            set target [[[find_inst $what] findITerm $pin] getNet]
        }
        port {
            # an input port's buffer drives the logic behind it
            set target [[$block findBTerm $what] getNet]
            set loads [lmap term [$target getITerms] { if {[$term isInputSignal]} { set term } else continue }]
            if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
                set target [[[lindex $loads 0] getInst] findITerm Y]
                set target [$target getNet]
            }
        }
        const {
            set master [expr {$what ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] "eco_low_mark_tie_$tie_count"]
            incr tie_count
            lappend added $tie
            set target [odb::dbNet_create $block "eco_low_mark_tie_net_$tie_count"]
            [$tie findITerm [expr {$what ? "H" : "L"}]] connect $target
        }
        default {
            error "eco: leaf $net of kind $kind"
        }
    }
    if {$target eq "NULL"} {
        error "eco: leaf $net ($kind $what $pin) has no net in the database"
    }

    # A net of release 1.0 meets the new logic through a buffer at its driver, so that its own paths see one
    # small load: wired straight to a register, a new gate 20 um off made the bias bits reach kv_core 45 ps late.
    if {$kind in {register macro port} && ![dict exists $register_of $what]} {
        set tap [odb::dbInst_create $block [$db findMaster $tap_master] "eco_low_mark_tap_[llength $taps]"]
        lappend added $tap
        [$tap findITerm A] connect $target
        lappend touched $target
        set target [odb::dbNet_create $block "eco_low_mark_tap_net_[llength $taps]"]
        [$tap findITerm Y] connect $target
        set source [driver_of [[$tap findITerm A] getNet]]
        if {$source ne ""} {
            set box [$source getBBox]
        } else {
            set box [[lindex [[$block findBTerm $what] getBPins] 0] getBBox]
        }
        dict set anchor $tap [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend taps $tap
    }
    dict set net_of $net $target
}
puts "eco: [llength $taps] nets of release 1.0 tapped through a buffer"

# The tap still adds half a fF to a register's weak output, about 7 ps at SS, and three pins into kv_core then
# missed their budgets by up to 9 ps. An RVT register that is tapped becomes LVT on the same footprint, which
# gives back 20 ps at SS and 7 at FF; hold from those registers stayed above 20 ps at FF.
set swapped {}
foreach tap $taps {
    set source [driver_of [[$tap findITerm A] getNet]]
    if {$source eq ""} continue
    set flop [$source getInst]
    set master [[$flop getMaster] getName]
    if {![regexp {^(SDFH.*_ASAP7_75t_)R$} $master -> stem]} continue
    $flop swapMaster [$db findMaster ${stem}L]
    lappend swapped [$flop getName]
}

# Two bias bits into kv_core were within 1 ps of their budget in release 1.0's flat run, and the clock leaf
# that takes the new flops reaches their registers a little later, so those registers become LVT as well.
foreach name {{u_regs.value_bias_q[3]$_SDFFE_PP0P_} {u_regs.value_bias_q[4]$_SDFFE_PP0P_}} {
    set flop [find_inst $name]
    if {![regexp {^(SDFH.*_ASAP7_75t_)R$} [[$flop getMaster] getName] -> stem]} {
        error "eco: $name is no RVT scan flop"
    }
    $flop swapMaster [$db findMaster ${stem}L]
    lappend swapped [$flop getName]
}
puts "eco: [llength $swapped] registers from RVT to LVT"

# the gates of the cones, each output on a net of its own
set index 0
foreach entry $eco_gates {
    lassign $entry name master connections
    set gate [odb::dbInst_create $block [$db findMaster $master] "eco_low_mark_$index"]
    lappend added $gate
    foreach {pin net} $connections {
        set term [$gate findITerm $pin]
        if {$term eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        if {[$term isOutputSignal]} {
            if {[dict exists $net_of $net]} {
                error "eco: net $net has two drivers in the new cones"
            }
            dict set net_of $net [odb::dbNet_create $block "eco_low_mark_net_$index"]
        }
    }
    incr index
}
set index 0
foreach entry $eco_gates {
    lassign $entry name master connections
    set gate [$block findInst "eco_low_mark_$index"]
    foreach {pin net} $connections {
        [$gate findITerm $pin] connect [dict get $net_of $net]
    }
    incr index
}
puts "eco: [llength $eco_gates] gates added"

# Changed registers take their new data input. What drove the old one is removed back to the gates that still
# have other loads.
proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}

proc sweep {net} {
    if {[loads_of $net] || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} return
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL)} $master]} return
    set inputs [lmap term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { $term getNet } else continue
    }]
    lappend ::removed [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}

# the gates of the old cones, which bound what the sweep may remove
proc old_cone {net} {
    if {[dict exists $::old_cone $net]} return
    dict set ::old_cone $net 1
    set driver [driver_of $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|ICG|TAPCELL)} [[$inst getMaster] getName]]} return
    dict set ::old_gates [$inst getName] 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { old_cone [$term getNet] }
    }
}
set old_cone {}
set old_gates {}
foreach entry $eco_changed_registers {
    old_cone [[[find_inst [lindex $entry 0]] findITerm D] getNet]
}
puts "eco: the old cones of the changed registers hold [dict size $old_gates] cells"

foreach entry $eco_changed_registers {
    lassign $entry name data
    set term [[find_inst $name] findITerm D]
    set old [$term getNet]
    $term disconnect
    $term connect [dict get $net_of $data]
    sweep $old
}
foreach entry $eco_new_registers {
    lassign $entry name master output data
    [[dict get $register_of $name] findITerm D] connect [dict get $net_of $data]
}
puts "eco: [llength $eco_changed_registers] registers take new data, [llength $removed] cells removed"

# Places beside their logic: each tap at its driver, each other new cell at the mean of the cells that it shares
# a net with, repeated so that they settle between their fixed neighbours. Clock, scan-enable and other wide nets
# are left out.
proc neighbours {inst} {
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set position $anchor
foreach inst $added {
    if {[dict exists $anchor $inst]} continue
    set points [lmap other [neighbours $inst] { if {$other in $added} continue; centre $other }]
    if {[llength $points]} {
        dict set position $inst [list [::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] \
            [::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] [llength $points]]
    }
}
dict for {inst sum} $position {
    if {[dict exists $anchor $inst]} continue
    lassign $sum x y count
    dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        if {[dict exists $anchor $inst]} continue
        set points {}
        foreach other [neighbours $inst] {
            if {$other in $added} {
                if {[dict exists $position $other]} { lappend points [dict get $position $other] }
            } else {
                lappend points [centre $other]
            }
        }
        if {![llength $points]} continue
        dict set position $inst [list [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
}
foreach inst $added {
    if {![dict exists $position $inst]} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The new flops hang on the clock leaf and scan enable of the nearest register of their block.
set registers [lmap inst [$block getInsts] {
    if {[string match {u_regs.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] && $inst ni $added} {
        set inst
    } else continue
}]
dict for {name flop} $register_of {
    lassign [centre $flop] x y
    set best ""
    set best_distance 0
    foreach other $registers {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    puts "eco: [$flop getName] on [[[$best findITerm CLK] getNet] getName], beside [$best getName]"
}

# The new flops join the clk chain whose link passes nearest, in the order of a walk from the link's first
# flop, and the chain list follows.
set chains {}
set file [open $::env(SCAN_CHAINS_IN)]
while {[gets $file line] >= 0} {
    lappend chains $line
}
close $file

set flops [dict values $register_of]
set sum_x 0
set sum_y 0
foreach flop $flops {
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
}
set mid_x [expr {$sum_x / [llength $flops]}]
set mid_y [expr {$sum_y / [llength $flops]}]
set best ""
foreach line $chains {
    lassign $line - bit clock count
    if {$clock ne "clk"} continue
    set names [lrange $line 4 end]
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
        lassign [centre [$block findInst [lindex $names $index]]] ax ay
        lassign [centre [$block findInst [lindex $names [expr {$index + 1}]]]] bx by
        set distance [expr {abs(($ax + $bx) / 2 - $mid_x) + abs(($ay + $by) / 2 - $mid_y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $bit $index $distance]
        }
    }
}
lassign $best chain_bit link
set order {}
set line [lsearch -inline -index 1 $chains $chain_bit]
set names [lrange $line 4 end]
set from [$block findInst [lindex $names $link]]
set to [$block findInst [lindex $names [expr {$link + 1}]]]
set last $from
set left $flops
while {[llength $left]} {
    lassign [centre $last] x y
    set next [lindex [lsort -integer -index 1 [lmap flop $left {
        lassign [centre $flop] fx fy
        list $flop [expr {abs($fx - $x) + abs($fy - $y)}]
    }]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set last $next
}

set scan_in [[$to findITerm SI] getNet]
[$to findITerm SI] disconnect
foreach flop $order {
    [$flop findITerm SI] connect $scan_in
    set scan_in [[$flop findITerm QN] getNet]
}
[$to findITerm SI] connect $scan_in
lappend touched $scan_in

set names [linsert $names [expr {$link + 1}] {*}[lmap flop $order { $flop getName }]]
set chains [lmap item $chains {
    if {[lindex $item 1] == $chain_bit} {
        concat [list chain $chain_bit clk [llength $names]] $names
    } else {
        set item
    }
}]
set file [open $build/scan_chains.txt w]
puts $file [join $chains \n]
close $file
puts "eco: [llength $order] flops in chain $chain_bit between [$from getName] and [$to getName]"

# only new cells move: the others are locked around legalization, then placed as before
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed are routed again
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
    }
}
foreach entry $eco_changed_registers {
    lappend touched [[[find_inst [lindex $entry 0]] findITerm D] getNet]
}
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental

detailed_route -output_drc $build/9_low_mark_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage 9_low_mark

# the area of the new cells, with 10 um round it, for the picture
set boxes [lmap inst $added { $inst getBBox }]
set margin [ord::microns_to_dbu 10.0]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
set file [open $build/eco_area.txt w]
puts $file [lmap value $area { ord::dbu_to_microns $value }]
close $file

# Sign-off's frozen check is told of every removed cell; this file is compared with its committed copy.
set file [open $build/frozen.toml w]
puts $file "# written by flow/calypso_kvc/eco_low_mark.tcl"
puts $file {[frozen]}
puts $file {start = "build/calypso_kvc/8_eco.def"}
puts $file {keep = ["pins", "pin_order", "outline", "placement"]}
puts $file "except = \["
foreach name [lsort $removed] {
    puts $file "    \"[string map {\\ {}} $name]\","
}
puts $file "\]"
puts $file "reason = \"the ECO starts from the routed top of release 1.0; the cells excepted are those that the new\
    cones of the bridge's response leave without a load, [dict size $old_gates] of them at most\""
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $touched] nets routed again"

extract_wires 9_low_mark
report_stage 9_low_mark
