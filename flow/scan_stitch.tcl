# scan chains stitched by location after the first global placement
set block [ord::get_db_block]

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} { set term [$inst findITerm A] }
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

# the flop or port that drives a data pin, through buffers and inverters
proc data_source {term} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return [$port getName] }
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} { return $inst }
            set term [$inst findITerm A]
            if {$term eq "NULL"} { return "" }
        }
    }
    return ""
}

proc net_of {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# flops by clock
set flops {}
set clock_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}

# first stages of synchronizers: flops whose data comes straight from a flop or port of another clock
set first_stages {}
foreach inst [dict keys $clock_of] {
    set source [data_source [$inst findITerm D]]
    if {![dict exists $clock_of $source]} continue
    if {[dict get $clock_of $source] ne [dict get $clock_of $inst]} {
        lappend first_stages $inst
    }
}

# the clock gate or port that drives a flop's clock net before the tree is built
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [[$pin getInst] getName] }
    }
    return [$net getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chains of one clock each; scan_chains gives each clock's first and last chain, which are its scan port bits
set report [open $::build/scan_chains.txt w]
dict for {clock range} $scan_chains {
    lassign $range first last
    if {![dict exists $flops $clock]} {
        error "scan: no flop is clocked by $clock"
    }
    set members [dict get $flops $clock]
    set count [expr {$last - $first + 1}]

    # vertical stripes of equal flop count, west to east
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst {*}[centre $inst] }]]
    set per_chain [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        if {![llength $stripe]} {
            error "scan: too few $clock flops for [expr {$count}] chains"
        }

        # up the stripe in bands of 8 um, alternating west to east and back
        set band_height [expr {[ord::microns_to_dbu 8.0]}]
        set keyed [lmap item $stripe {
            lassign $item inst x y
            set band [expr {$y / $band_height}]
            list $inst $band [expr {$band % 2 ? -$x : $x}]
        }]
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $item 0 }]

        # Flops behind one clock gate stay together, in the order that their first flop comes up the stripe.
        # Between two gates' branches the tree leaves tens of ps of skew, which each Q-to-SI hop would need in
        # hold buffers.
        set rank {}
        foreach inst $order {
            set driver [clock_driver $inst]
            if {![dict exists $rank $driver]} { dict set rank $driver [dict size $rank] }
        }
        set order [lmap item [lsort -integer -index 1 [lmap inst $order {
            list $inst [dict get $rank [clock_driver $inst]]
        }]] { lindex $item 0 }]

        # a synchronizer's first stage may not be last: the last other flop ends the chain
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {[lindex $order $index] ni $first_stages} break
        }
        if {$index < 0} {
            error "scan: chain [expr {$first + $chain}] holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set bit [expr {$first + $chain}]
        set scan_in [$block findBTerm "scan_in\[$bit\]"]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: no port scan_in\[$bit\] or scan_out\[$bit\]"
        }

        # scan_in to the first flop
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$bit\]"]
            $scan_in connect $net
        }
        set previous $net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }

        # last flop to scan_out, dropping the constant that the RTL drove it with
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            if {[llength [$old getBTerms]] == 0} {
                set loads 0
                foreach pin [$old getITerms] {
                    if {![$pin isOutputSignal]} { incr loads }
                }
                if {!$loads} {
                    foreach pin [$old getITerms] { odb::dbInst_destroy [$pin getInst] }
                    odb::dbNet_destroy $old
                }
            }
        }
        $scan_out connect $previous
        puts $report "chain $bit $clock [llength $order] [lmap inst $order { $inst getName }]"
    }
}
close $report
puts "scan: [llength $first_stages] synchronizer first stages kept off chain ends"
