# SLVT cells that setup does not need go to LVT, the next threshold up, with the same footprint and pins, so
# that the routed wires stay. A cell is swapped only where every path through it keeps more than the given
# setup slack at the slow corner after the swap, most slack first; a swap that leaves less is taken back.
# Clock tree cells and cells under dont_touch (the spares) stay.
proc vt_recover {keep} {
    set db [ord::get_db]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name] || [$inst isDoNotTouch]} continue
        set lvt [$db findMaster [string range $name 0 end-2]L]
        if {$lvt eq "NULL"} continue
        set output [vt_output $inst]
        if {$output eq "" || [[$output getNet] getSigType] eq "CLOCK"} continue
        set slack [vt_slack $inst]
        if {$slack eq "" || $slack <= $keep} continue
        lappend candidates [list $slack $inst $lvt]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate before inst lvt
        set slvt [$inst getMaster]
        $inst swapMaster $lvt
        set after [vt_slack $inst]
        if {$after eq "" || $after <= $keep} {
            $inst swapMaster $slvt
        } else {
            incr swapped
        }
    }
    puts "vt_recover: $swapped of [llength $candidates] SLVT cells with over $keep ps of setup went to LVT"
    return $swapped
}

proc vt_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return $term }
    }
    return ""
}

# the worst setup slack through a cell, at its output pins, in ps; "" where no path is timed
proc vt_slack {inst} {
    set worst ""
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set slack [get_property [sta::get_port_pin_error pin [get_full_name [get_pins [$inst getName]/[[$term getMTerm] getName]]]] slack_max]
        if {$slack eq "" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}
