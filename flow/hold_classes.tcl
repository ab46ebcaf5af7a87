# Hold buffers of one level's final database by the class of path they mend, with each class's worst hold slack
# at the fast corner as routed and with the buffers taken out again
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]
set out $::env(OUTPUT)

read_spef $::env(PARASITICS)
set_propagated_clock [all_clocks]

# net, driver and load walks that see through buffers and inverters
proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc loads {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { lappend pins $term }
    }
    return $pins
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
}

proc input_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { return $term }
    }
}

# endpoints reached from a net through buffers, as {kind name} pairs
proc endpoints {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    foreach term [loads $net] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[is_buffer $inst]} {
            lappend found {*}[endpoints [[output_of $inst] getNet]]
        } elseif {[string match fakeram7_* [$master getName]]} {
            lappend found [list memory [$inst getName]/[[$term getMTerm] getName]]
        } elseif {[$master isBlock]} {
            lappend found [list block [$inst getName]/[[$term getMTerm] getName]]
        } else {
            lappend found [list [[$term getMTerm] getName] [$inst getName]/[[$term getMTerm] getName]]
        }
    }
    return $found
}

# the first thing that is not a buffer, driving a net from behind
proc source_of {net} {
    if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set term [driver $net]
    if {$term eq ""} { return {none -} }
    set inst [$term getInst]
    if {[is_buffer $inst]} {
        return [source_of [[input_of $inst] getNet]]
    }
    if {[[$inst getMaster] isBlock]} { return [list block [$inst getName]] }
    return [list cell [$inst getName]]
}

# The class goes by the first match: memory inputs, scan (into SI), the partition's ports, the pass-through
# and the rest.
proc class_of {source ends} {
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set names [lmap end $ends { lindex $end 1 }]
    if {"memory" in $kinds} { return memory }
    if {"SI" in $kinds} { return scan }
    if {$::level eq "kv_core"} {
        if {[lindex $source 0] eq "port" || "port" in $kinds} { return partition_ports }
    } else {
        if {[lindex $source 0] eq "block" || "block" in $kinds} { return partition_ports }
        if {[string match u_pass.* [lindex $source 1]] || [llength [lsearch -all $names u_pass.*]]} { return pass_through }
        if {[lindex $source 0] eq "port" || "port" in $kinds} { return top_ports }
    }
    return rest
}

set classes {memory scan partition_ports pass_through top_ports rest}
foreach class $classes {
    set buffers($class) 0
    set area($class) 0.0
    set ends($class) {}
}

# Each hold buffer is counted once, at the head of its chain, with every endpoint behind it.
set holds {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    lappend holds $inst
}
set heads {}
foreach inst $holds {
    set input [input_of $inst]
    set upstream [driver [$input getNet]]
    if {$upstream ne "" && [is_hold [$upstream getInst]]} continue
    lappend heads $inst
}
foreach head $heads {
    set input [input_of $head]
    set output [output_of $head]
    set source [source_of [$input getNet]]
    set reached [endpoints [$output getNet]]
    set class [class_of $source $reached]
    set chain [list $head]
    set net [$output getNet]
    set more 1
    while {$more} {
        set more 0
        foreach term [loads $net] {
            set inst [$term getInst]
            if {[is_hold $inst] && [lsearch -exact $chain $inst] < 0} {
                lappend chain $inst
                set net [[output_of $inst] getNet]
                set more 1
                break
            }
        }
    }
    set head_class($head) $class
    foreach end $reached {
        if {[lindex $end 0] ne "port"} { lappend ends($class) [lindex $end 1] }
    }
}
# every hold buffer goes to the class of the chain head that reaches it first
foreach inst $holds {
    set walk $inst
    while {![info exists head_class($walk)]} {
        set walk [[driver [[input_of $walk] getNet]] getInst]
    }
    set class $head_class($walk)
    incr buffers($class)
    set area($class) [expr {$area($class) + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}

# worst hold slack of each class's endpoints (pins) at the fast corner, and how many are under 0 and under 10 ps
proc worst_min {pins} {
    set worst 1e9
    set negative 0
    set short 0
    foreach name [lsort -unique $pins] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "hold classes: no pin $name" }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack > 1e6} continue
        if {$slack < $worst} { set worst $slack }
        if {$slack < 0} { incr negative } elseif {$slack < 10} { incr short }
    }
    return [list [expr {$worst == 1e9 ? "-" : [format %.1f $worst]}] $negative $short]
}

foreach class $classes {
    set routed($class) [worst_min $ends($class)]
}

# the same endpoints with every hold buffer taken out, on the wire estimates that the tree stage repairs on
# With no argument the command strips every buffer, the clock tree too.
if {[llength $holds] == 0} { error "no hold buffers in $level" }
remove_buffers [get_cells [lmap inst $holds { $inst getName }]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach class $classes {
    set unrepaired($class) [worst_min $ends($class)]
}

set file [open $out w]
puts $file "# level $level, [llength $holds] hold buffers, fast corner, constraints $::env(SDC_FILE)"
puts $file "class,endpoints,buffers,area_um2,worst_hold_routed_ps,worst_hold_without_buffers_ps,under_0_without,0_to_10_without"
foreach class $classes {
    puts $file [format "%s,%d,%d,%.1f,%s,%s,%d,%d" $class [llength [lsort -unique $ends($class)]] $buffers($class) \
        $area($class) [lindex $routed($class) 0] {*}$unrepaired($class)]
}
close $file
puts [exec cat $out]
