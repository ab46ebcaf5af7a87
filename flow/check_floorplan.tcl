# holds a placed level to its floorplan and scan targets; exits 1 on any miss
source flow/setup.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set passed 0
set failed 0
proc check {ok text} {
    if {$ok} {
        incr ::passed
        puts "pass: $text"
    } else {
        incr ::failed
        puts "FAIL: $text"
    }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc near {a b} { expr {abs($a - $b) < 0.01} }

set die [$block getDieArea]
set core [ord::get_db_core]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# outline
if {$level eq "kv_core"} {
    check [expr {[near [um [$die dx]] $kv_width] && [near [um [$die dy]] $kv_height]}] \
        "die is kv_core's rectangle in the top, [format {%.2f x %.2f} $kv_width $kv_height] um"
} else {
    check [expr {[near [um [$core dx]] $core_width] && [near [um [$core dy]] $core_height]}] \
        "core is [format {%.2f x %.2f} $core_width $core_height] um, from 53% utilization at 1.3:1"
    set ratio [expr {double([$core dx]) / [$core dy]}]
    check [expr {abs($ratio - $aspect) < 0.02}] "core aspect [format %.3f $ratio], planned $aspect"
}

# Utilization: synthesized area over the core, and placed area over the free rows. Filler is left out, so that
# a routed database reads as its placement did.
set placed_cells 0.0
set placed_macros 0.0
set cells {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set placed_macros [expr {$placed_macros + $size}]
        lappend blocks $inst
    } elseif {![$master isPad] && ![string match FILLER* [$master getName]]} {
        set placed_cells [expr {$placed_cells + $size}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($placed_cells + $placed_macros) / $core_area}]
if {$level eq "calypso_kvc"} {
    set planned [expr {$area / ($core_width * $core_height)}]
    check [expr {abs($planned - $utilization) < 0.01}] "planned utilization [format %.3f $planned], target $utilization"
}
check [expr {$placed < 0.85}] "placed utilization with macros [format %.3f $placed] under 0.85"

# keep-outs: no cell within the halo of a memory (2 um) or of kv_core (1 um)
set intruders 0
foreach macro $blocks {
    set halo [expr {[[$macro getMaster] getName] eq "kv_core" ? 1.0 : 2.0}]
    set box [$macro getBBox]
    set margin [ord::microns_to_dbu [expr {$halo - 0.01}]]
    foreach inst $cells {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            incr intruders
        }
    }
}
check [expr {$intruders == 0}] "keep-outs round the macros: $intruders cells inside"

# pin sides
proc side_of {port} {
    lassign $::die_box x0 y0 x1 y1
    set box [$port getBBox]
    if {[near [um [$box yMax]] $y1]} { return top }
    if {[near [um [$box yMin]] $y0]} { return bottom }
    if {[near [um [$box xMin]] $x0]} { return left }
    if {[near [um [$box xMax]] $x1]} { return right }
    return inside
}
if {$level eq "kv_core"} {
    set sides {in_* top m_axi_* bottom * bottom}
} else {
    set sides {in_* top act_in* left act_out* right m_axi_* bottom desc_* bottom apb_* bottom * bottom}
}
set wrong {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach {pattern side} $sides {
        if {[string match $pattern [$port getName]]} break
    }
    if {[side_of $port] ne $side} { lappend wrong "[$port getName]:[side_of $port]" }
}
check [expr {![llength $wrong]}] "pins by edge, [llength $wrong] misplaced [lrange $wrong 0 4]"

# macros: placement, orientation and the side their pins face
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}
}
proc by_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set left [um [$core xMin]]
set right [um [$core xMax]]
if {$level eq "kv_core"} {
    lassign [by_master fakeram7_64x256] key0 key1 value0 value1
    foreach page [list $key0 $key1] {
        check [expr {[near [um [[$page getBBox] xMin]] $left] && [pin_side $page] eq "east"}] \
            "[$page getName] on the west edge, pins east ([$page getOrient])"
    }
    foreach page [list $value0 $value1] {
        check [expr {[near [um [[$page getBBox] xMax]] $right] && [pin_side $page] eq "west"}] \
            "[$page getName] on the east edge, pins west ([$page getOrient])"
    }
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    lassign [by_master fakeram7_128x64] key_list value_list
    check [expr {[[$key_list getBBox] xMax] < $centre && [pin_side $key_list] eq "east" &&
                 [[$value_list getBBox] xMin] > $centre && [pin_side $value_list] eq "west"}] \
        "outlier lists either side of the south centre, pins facing it"
} else {
    set partition [lindex [by_master kv_core] 0]
    set box [$partition getBBox]
    check [expr {[$partition getOrient] eq "R0" && [near [um [$box xMin]] $left] &&
                 [near [um [$box yMin]] [expr {[um [$core yMin]] + $band_height}]]}] "kv_core at the band's top edge, R0"
    set clock_term [$partition findITerm clk]
    foreach term [[$clock_term getNet] getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    set distance [expr {abs([[$gate getBBox] xMin] - [[$clock_term getBBox] xMin]) + abs([[$gate getBBox] yMax] - [[$clock_term getBBox] yMin])}]
    check [expr {[um $distance] < 5.0}] "KV clock gate [$gate getName] within 5 um of kv_core's clock pin ([format %.2f [um $distance]] um)"
    set column [expr {[um [$box xMax]]}]
    set faces {}
    foreach memory [by_master fakeram7_256x32] {
        if {[um [[$memory getBBox] xMin]] < $column} { lappend faces "[$memory getName]:outside" }
        lappend faces [pin_side $memory]
    }
    check [expr {[lsort -unique [lmap face $faces { expr {[string match *outside $face] ? "x" : "ok"} }]] eq "ok"}] \
        "page table and free list in the east column ([join $faces { }])"
}
set loose 0
foreach macro $blocks {
    if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} { incr loose }
}
check [expr {$loose == 0}] "every macro fixed, $loose loose"

# routing layers: signals on M2 to M7, nothing but supplies above
set tech [ord::get_db_tech]
check [expr {[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] eq "M7"}] "signal routing stops at M7"
set high 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high }
        }
    }
}
check [expr {$high == 0}] "no signal pin above M7"

# scan: every flop a scan flop, chains as stitched and listed
set plain 0
set flops {}
set spare_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} { incr plain }
    if {![string match SDFH* $name]} continue
    # an idle spare flop, output open, stays off the chains
    if {[regexp {^spare_[a-z]+_\d+_sdff_\d+$} [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"} {
        incr spare_flops
        continue
    }
    dict set flops [$inst getName] 0
}
check [expr {$plain == 0}] "no flop without scan: $plain left"

set chains {}
set file [open $build/scan_chains.txt]
while {[gets $file line] >= 0} {
    lappend chains $line
}
close $file
set expected [expr {$level eq "kv_core" ? 32 : 7}]
check [expr {[llength $chains] == $expected}] "[llength $chains] chains, planned $expected"
# the scan flop whose SI a net reaches, through buffers and inverters
proc scan_successor {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set name [[$term getMTerm] getName]
                set cell [[[$term getInst] getMaster] getName]
                if {$name eq "SI"} { return [$term getInst] }
                if {$name eq "A" && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $cell]} {
                    lappend further [[[$term getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return ""
}

# the net of a port that a net reaches, through buffers and inverters
proc port_behind {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return $net }
            }
            foreach term [$net getITerms] {
                set cell [[[$term getInst] getMaster] getName]
                if {[[$term getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $cell]} {
                    lappend further [[[$term getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return ""
}

set broken {}
foreach line $chains {
    lassign $line - bit clock count members
    if {$count > 520} { lappend broken "chain $bit has $count flops" }

    # walk the chain through the netlist from its scan input, across repair buffers
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set walked {}
    while {[llength $walked] <= 600} {
        set next [scan_successor $net]
        if {$next eq ""} break
        lappend walked [$next getName]
        dict set flops [$next getName] 1
        set net [[$next findITerm QN] getNet]
    }
    set net [port_behind $net "scan_out\[$bit\]"]
    set reaches [expr {$net ne ""}]
    if {!$reaches || [llength $walked] != $count} {
        lappend broken "chain $bit: walked [llength $walked] of $count flops, scan_out reached $reaches"
    }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
check [expr {![llength $broken]}] "chains walk from scan_in to scan_out, at most 520 flops [lrange $broken 0 2]"
check [expr {$unchained == 0}] "every scan flop on a chain, $unchained left out, $spare_flops idle spare flops apart"

puts "check_floorplan $level: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
