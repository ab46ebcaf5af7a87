# clock tree of one level, then setup repair at the slow corner and hold repair at both
source flow/setup.tcl
source flow/save.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# The delay cells come back for hold repair: one replaces a chain of two to four buffers, and they routed clean.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# The memories' clock pins come off the net while the tree is built, since the tree builder would give them a
# tree of their own, balanced apart from the registers' and clocked well before them.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend memory_clocks [list $pin [$pin getNet]]
    $pin disconnect
}

# A clock gate in front of a hardened block drives the block's clock root too, 10 fF of wire and buffer inside
# kv_core. As an ICGx1 it took 61 ps there with a 123 ps edge at SS, so it is sized up before the tree is built.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram7_* [[$inst getMaster] getName]]} continue
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
        set gate [$term getInst]
        if {![$term isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
        $gate setPlacementStatus PLACED
        puts "clock gate [$gate getName] in front of [$inst getName]: ICGx4"
    }
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    {*}$::env(CTS_ARGS)

# the nets of a tree that reach register clock pins, below its root net, through its buffers and inverters
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            set registers 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|CKBUF)} $master]} {
                    lappend further [[$inst findITerm Y] getNet]
                } elseif {[[$term getMTerm] getName] eq "CLK" && [string match SDF* $master]} {
                    incr registers
                }
            }
            if {$registers} { lappend leaves $net }
        }
        set nets $further
    }
    return $leaves
}

# Each memory hangs on the register tree beside its nearest registers: a copy of their leaf buffer, on the same
# net, drives the memory's clock pin alone, so that the memory is clocked with them and their leaf keeps its load.
set index 0
foreach item $memory_clocks {
    lassign $item pin root
    lassign [$pin getAvgXY] - x y
    set leaf ""
    set nearest 1e12
    foreach net [leaf_nets $root] {
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] ne "CLK"} continue
            lassign [$term getAvgXY] - sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set leaf $net
            }
        }
    }
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$driver getLocation] dx dy
    $buffer setLocation [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "memory clock [[$pin getInst] getName] beside [$driver getName], [format %.1f [ord::dbu_to_microns $nearest]] um from a register"
    incr index
}
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again with it built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A memory needs 50 ps of hold on every input, against about 30 ps of clock-to-output from the registers that
# feed it. Where its inputs have setup to spare at the slow corner, its clock buffer moves one level up the
# tree, so that the memory is clocked a buffer's delay ahead of those registers and needs fewer hold buffers.
set memory_early_slack 40
foreach buffer [$block getInsts] {
    if {![string match clkbuf_memory_* [$buffer getName]]} continue
    set memory [[lindex [lmap term [[[$buffer findITerm Y] getNet] getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
    }] 0] getInst]
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    set input [$buffer findITerm A]
    set parent ""
    foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal]} { set parent [$term getInst] }
    }
    if {$worst < $memory_early_slack || $parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
        puts "memory clock [$memory getName]: stays with its registers, input setup slack [format %.1f $worst] ps"
        continue
    }
    set upper [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $upper
    puts "memory clock [$memory getName]: one level up the tree, input setup slack [format %.1f $worst] ps"
}

estimate_parasitics -placement

# A hardened block's registers sit behind its clock pin by the insertion delay of its view, and the tree
# builder gives the pin's clock gate no more than a tap near the root. The gate therefore moves to the tree net
# that brings the block's registers closest to 10 ps after the mean of this level's registers, as in the flat
# runs that the block's budgets come from.
set block_lag 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram7_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue

    # the block's insertion delay at the slow corner, from its view
    set insertion ""
    foreach lib $::env(LIB_FILES) {
        if {[file tail $lib] ne "[[$inst getMaster] getName]_ss.lib"} continue
        set text [read [set file [open $lib]]]
        close $file
        regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion
    }
    if {$insertion eq ""} {
        error "cts: no insertion delay for [$inst getName] in its slow view"
    }

    set total 0.0
    set count 0
    foreach term [get_pins -hierarchical */CLK] {
        set cell [get_property $term instance]
        if {![string match SDF* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
        set arrival [get_property $term arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    set target [expr {$total / $count + $block_lag - $insertion}]
    set gate_pin [$gate findITerm CLK]
    set pin_name "[get_full_name [get_cells [$inst getName]]]/clk"
    set through [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]

    # tree nets of this clock, by the arrival at their driver's output
    set best ""
    set best_error 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match clknet_memory_* [$net getName]]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set arrival [get_property [get_pins "[[$driver getInst] getName]/Y"] arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set error [expr {abs($arrival + $through - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    set before [get_property [get_pins $pin_name] arrival_max_rise]
    if {$best ne "" && $best ne [$gate_pin getNet]} {
        $gate_pin disconnect
        $gate_pin connect $best
        estimate_parasitics -placement
    }
    puts [format "block clock [$inst getName]: registers' mean %.1f ps, insertion %.1f ps, pin %.1f ps before and %.1f ps after, gate on %s" \
        [expr {$total / $count}] $insertion $before [get_property [get_pins $pin_name] arrival_max_rise] [[$gate_pin getNet] getName]]
}

report_stage 5_cts_before_repair

# setup at the slow corner, then hold at both with no margin, since the later stages repair hold again on
# better wires
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/5_cts_tree.rpt
report_stage 5_cts
save_stage 5_cts
