# clock tree of one level, then setup repair at the slow corner and hold repair at both
source flow/setup.tcl
source flow/save.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
# The delay cells come back for hold repair: one replaces a chain of two to four buffers, and they routed clean.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# Each memory is clocked through its own clock gate. The gates come off the clock net while the tree is built,
# since the tree builder would give them a tree of their own, balanced apart from the registers' and clocked
# well before them. Each gate stands beside its memory's clock pin and is sized to drive the pin's 25 fF.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeram7_* [[$inst getMaster] getName]]} continue
    set gate ""
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: the clock of memory [$inst getName] has no clock gate"
    }
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    lassign [[$inst findITerm clk] getAvgXY] - x y
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - [[$gate getMaster] getWidth] - [ord::microns_to_dbu 1.0]}]
    } else {
        set x [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set pin [$gate findITerm CLK]
    lappend memory_clocks [list $pin [$pin getNet] $inst]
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

# a clock buffer of its own net at a place, and the centre of a set of instances
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_of {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Each memory's gate hangs on the register tree beside the memory's nearest registers: on the net that drives
# their leaf buffer, so that the gate takes a leaf buffer's place and the memory is clocked with them.
foreach item $memory_clocks {
    lassign $item pin root memory
    lassign [[$memory findITerm clk] getAvgXY] - x y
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
    $pin connect [[$driver findITerm A] getNet]
    puts "memory clock [$memory getName] beside [$driver getName], [format %.1f [ord::dbu_to_microns $nearest]] um from a register"
}

# Gates that hang on one net share a buffer of their own beside them, which keeps their clock edges sharp: the
# top's six on one net, among its leaves, took 78 ps through their gates at FF behind a 46 ps edge.
set memory_groups {}
set by_net [dict create]
foreach item $memory_clocks {
    dict lappend by_net [[lindex $item 0] getNet] $item
}
dict for {net items} $by_net {
    set memories [lmap item $items {lindex $item 2}]
    if {[llength $items] == 1} {
        lappend memory_groups [list [lindex $items 0 0] $memories]
        continue
    }
    set buffer [clock_buffer clkbuf_memory_[llength $memory_groups] BUFx12f_ASAP7_75t_L \
        {*}[centre_of [lmap item $items {[lindex $item 0] getInst}]]]
    [$buffer findITerm A] connect $net
    foreach item $items {
        set pin [lindex $item 0]
        $pin disconnect
        $pin connect [[$buffer findITerm Y] getNet]
    }
    lappend memory_groups [list [$buffer findITerm A] $memories]
    puts "memory clocks [join [lmap memory $memories {$memory getName}] {, }] share [$buffer getName]"
}
global_connect
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it is built, with the clocks propagated on
# the placement's wires: the budgets count from the register nearest the mean arrival, and read with ideal
# clocks every register stood at the same arrival, so that the top's counted from whichever came first. The aims
# below move the mean by a few ps; they time the memory gates' enables against these budgets.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The late clock arrival at a pin, at the slow corner or, with aim_corner set to fast, at the fast one.
set aim_corner ""
proc arrival {pin} {
    if {$::aim_corner eq ""} {
        return [get_property $pin arrival_max_rise]
    }
    with_output_to_variable text [list report_arrival -scene $::aim_corner -digits 6 $pin]
    if {![regexp {\^\) r [0-9.eE+-]+:([0-9.eE+-]+)} $text -> late]} {
        return ""
    }
    return $late
}

# the mean clock arrival of this level's registers, spares left out
proc register_mean {} {
    set total 0.0
    set count 0
    foreach term [get_pins -hierarchical */CLK] {
        set cell [get_property $term instance]
        if {![string match SDF* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
        set arrival [arrival $term]
        if {![string is double -strict $arrival]} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$total / $count}]
}

# the net at the root of the tree that a clock net belongs to, back through its buffers and inverters
proc clock_root {net} {
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

# every net of one tree, from its root through its buffers and inverters
proc tree_nets {root} {
    set found {}
    set nets [list $root]
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            lappend found $net
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return $found
}

# the timer's pin of a database pin
proc sta_pin {term} {
    get_pins "[get_full_name [get_cells [[$term getInst] getName]]]/[[$term getMTerm] getName]"
}

# Moves a clock input (a gate's CLK or a leaf buffer's A) to the net of its own tree that brings a later point
# closest below a target arrival at the slow corner, among the nets driven by a buffer within reach (um), then
# pads the rest with buffers of about 12 ps while more than 6 ps remain. Tree nets come in steps of 20 to 30
# ps, which alone would leave the point up to half a step off.
set aim_count 0
proc aim_clock {input point target reach skip} {
    set present [arrival $point]
    if {abs($present - $target) <= 3.0} { return 0 }
    set through [expr {$present - [arrival [sta_pin $input]]}]
    lassign [[$input getInst] getLocation] x y
    set reach [ord::microns_to_dbu $reach]
    set best ""
    set best_arrival -1e9
    foreach net [tree_nets [clock_root [$input getNet]]] {
        if {$net in $skip} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$driver getLocation] dx dy
        if {$net ne [$input getNet] && abs($dx - $x) + abs($dy - $y) > $reach} continue
        set arrival [arrival [get_pins "[$driver getName]/Y"]]
        if {![string is double -strict $arrival]} continue
        set arrival [expr {$arrival + $through}]
        if {$arrival <= $target + 3.0 && $arrival > $best_arrival} {
            set best_arrival $arrival
            set best $net
        }
    }
    # The new net's wire to the pin is not in the delay through, so a move that lands further off than before,
    # after its pads, is undone with them.
    set original [$input getNet]
    if {$best ne "" && $best ne $original} {
        $input disconnect
        $input connect $best
        estimate_parasitics -placement
    }
    set pads {}
    while {[llength $pads] < 3 && $target - [arrival $point] > 6.0} {
        set name clkbuf_aim_$::aim_count
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [sta_pin $input] -location [list \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name clknet_aim_$::aim_count
        [$input getNet] setSigType CLOCK
        lappend pads [[$input getNet] getName]
        incr ::aim_count
        estimate_parasitics -placement
    }
    if {abs([arrival $point] - $target) > abs($present - $target)} {
        set block [ord::get_db_block]
        foreach name [lreverse $pads] {
            set net [$block findNet $name]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} { set pad [$term getInst] }
            }
            set above [[$pad findITerm A] getNet]
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    $term disconnect
                    $term connect $above
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
        }
        $input disconnect
        $input connect $original
        estimate_parasitics -placement
        return 0
    }
    return [llength $pads]
}

# A memory needs 50 ps of hold on every input, against about 30 ps of clock-to-output from the registers that
# feed it, and its gate adds its own delay in front of the clock pin. Each gate therefore moves to the tree net
# that clocks its memory memory_early ps before the registers' mean, or as early as the memory's inputs and the
# gate's enable allow with memory_setup_kept ps of setup left at the slow corner, so that the memories need few
# hold buffers. The enable is timed against the gate's own clock, a gate's delay ahead of the memory's.
set memory_early 40.0
set memory_setup_kept 15.0
set memory_reach 1e6
set mean [register_mean]
foreach group $memory_groups {
    lassign $group input memories
    set worst 1e9
    set clock_pin ""
    foreach memory $memories {
        set gate [[[$memory findITerm clk] getNet] getITerms]
        set gate [lindex [lmap term $gate {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
        foreach pin [concat [get_pins -of_objects [get_cells [$memory getName]] -filter "direction == input"] \
                [get_pins "[get_full_name [get_cells [$gate getName]]]/ENA"]] {
            if {[get_property $pin lib_pin_name] eq "clk"} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
        set pin [get_pins "[get_full_name [get_cells [$memory getName]]]/clk"]
        if {$clock_pin eq "" || [get_property $pin arrival_max_rise] > [get_property $clock_pin arrival_max_rise]} {
            set clock_pin $pin
        }
    }
    set before [expr {[get_property $clock_pin arrival_max_rise] - $mean}]
    set early [expr {max(min($memory_early, $worst - $memory_setup_kept - $before), -$before)}]
    set pads [aim_clock $input $clock_pin [expr {$mean - $early}] $memory_reach {}]
    puts [format "memory clock [join [lmap memory $memories {$memory getName}] {, }]: latest %.1f ps from the mean before, %.1f after (%d pads), aim %.1f, input setup slack %.1f ps" \
        $before [expr {[get_property $clock_pin arrival_max_rise] - $mean}] $pads [expr {-$early}] $worst]
}

estimate_parasitics -placement

# The pass-through's first stage takes act_in under a min budget of 0 ps, so each ps that its flops are clocked
# after the registers' mean is a ps of delay cells on every bit. The stage therefore gets a tree of its own: its
# flops, a column at the west edge, in groups of 32 by height, each group on a leaf buffer at its centre, the
# leaves on one buffer for each half of the column, and those on a root, which hangs on the main tree where the
# stage is clocked pass_early ps before the registers' mean at the slow corner, within the 45 ps that port
# registers allow at every corner. The mean is read with the stage still on the main tree; moving 512 of the
# top's 2,900 registers earlier moves it about 8 ps the same way. At the fast corner, where hold is timed, the
# stage comes out only a few ps before the mean (the main tree's long wires scale less between the corners
# than the stage's own short tree), so the plan saves less there than the slow corner's figure suggests.
# Aimed 40 ps early, the stage lay 51.4 ps before the mean at sign-off of the layouts of commit 21a6da8, since
# repair, routing and extraction move it by about 10 ps more; 30 ps kept it within the 45.45 ps. At 1.2 GHz the
# window is 41.65 ps, and flat timing counts from the mean of both levels, which kv_core's lag moves later: the
# 1.2 GHz layouts of commit 5c21e3f put the stage 38.4 ps before the top's mean and 49.8 ps before the flat mean at
# SS, with kv_core 16.7 ps after the top. 20 ps, with kv_core aimed 5 ps after the top, leaves about 5 ps.
set pass_early 20.0
set pass_group 32

set pass_flops {}
foreach inst [$block getInsts] {
    if {[string match u_pass.stage1* [$inst getName]]} {
        lappend pass_flops [list [lindex [$inst getLocation] 1] $inst]
    }
}
if {[llength $pass_flops]} {
    set mean [register_mean]
    set pass_flops [lmap item [lsort -integer -index 0 $pass_flops] {lindex $item 1}]
    set root_net [clock_root [[[lindex $pass_flops 0] findITerm CLK] getNet]]
    set old_nets {}
    set leaves {}
    for {set first 0} {$first < [llength $pass_flops]} {incr first $pass_group} {
        set group [lrange $pass_flops $first [expr {$first + $pass_group - 1}]]
        set leaf [clock_buffer pass_leaf_[llength $leaves] BUFx8_ASAP7_75t_L {*}[centre_of $group]]
        foreach flop $group {
            set pin [$flop findITerm CLK]
            if {[$pin getNet] ni $old_nets} { lappend old_nets [$pin getNet] }
            $pin disconnect
            $pin connect [[$leaf findITerm Y] getNet]
        }
        lappend leaves $leaf
    }
    set half [expr {[llength $leaves] / 2}]
    set halves {}
    foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
        set middle [clock_buffer pass_half_[llength $halves] BUFx12f_ASAP7_75t_L {*}[centre_of $part]]
        foreach leaf $part {
            [$leaf findITerm A] connect [[$middle findITerm Y] getNet]
        }
        lappend halves $middle
    }
    set root [clock_buffer pass_root BUFx12f_ASAP7_75t_L {*}[centre_of $halves]]
    foreach middle $halves {
        [$middle findITerm A] connect [[$root findITerm Y] getNet]
    }
    [$root findITerm A] connect $root_net

    # the old leaves that drove only the stage go, with their nets
    foreach net $old_nets {
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {$loads == 0 && $driver ne ""} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    global_connect
    estimate_parasitics -placement

    set latest ""
    foreach flop $pass_flops {
        set pin [sta_pin [$flop findITerm CLK]]
        if {$latest eq "" || [arrival $pin] > [arrival $latest]} {
            set latest $pin
        }
    }
    set own [lmap buffer [concat [list $root] $halves $leaves] {[$buffer findITerm Y] getNet}]
    set pads [aim_clock [$root findITerm A] $latest [expr {$mean - $pass_early}] 1e6 $own]
    set aim_corner fast
    set fast_after [register_mean]
    set fast [lmap flop $pass_flops {expr {[arrival [sta_pin [$flop findITerm CLK]]] - $fast_after}}]
    set aim_corner ""
    set slow_after [register_mean]
    set slow [lmap flop $pass_flops {expr {[arrival [sta_pin [$flop findITerm CLK]]] - $slow_after}}]
    puts [format "pass-through first stage: %d leaves, root on %s with %d pads, clocked %.1f to %.1f ps from the mean at FF, %.1f to %.1f at SS" \
        [llength $leaves] [[[$root findITerm A] getNet] getName] $pads [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] \
        [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]]
    if {[tcl::mathfunc::min {*}$slow] < -42.0} {
        error "cts: the pass-through's first stage is clocked more than 42 ps before the mean at SS"
    }
}

# The tree builder balances a gated bank only roughly: the page table's valid-bit groups came out up to 46 ps
# after the top's mean, past the 45 ps that port registers allow. A gate whose latest register lies more than
# bank_late ps after the mean moves up the tree, to a net within 150 um, so that it lies bank_late ps after.
set bank_late 10.0
set bank_aim 10.0
set mean [register_mean]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} continue
    set latest ""
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "CLK"} continue
            if {![string match SDF* [[[$term getInst] getMaster] getName]]} continue
            set pin [sta_pin $term]
            if {$latest eq "" || [arrival $pin] > [arrival $latest]} { set latest $pin }
        }
    }
    if {$latest eq "" || [arrival $latest] - $mean <= $bank_late} continue
    set before [expr {[arrival $latest] - $mean}]
    set pads [aim_clock [$gate findITerm CLK] $latest [expr {$mean + $bank_aim}] 150.0 {}]
    puts [format "clock gate [$gate getName]: latest register %.1f ps after the mean before, %.1f after (%d pads)" \
        $before [expr {[arrival $latest] - $mean}] $pads]
}

# A hardened block's registers sit behind its clock pin by the insertion delay of its view, and the tree
# builder gives the pin's clock gate no more than a tap near the root. The gate therefore moves to the tree net
# that brings the block's registers closest to block_lag ps after the mean of this level's registers, as in the flat
# runs that the block's budgets come from.
# The aim lands late by the new wire to the gate, which the move does not see: with the throughput repair's
# kv_core, an aim of 5 ps put the pin 11.5 ps past its target and kv_core 21.4 ps after the top in the flat run,
# which moved the flat mean and cut desc_ready's flat setup at 1.2 GHz to 6.1 ps. The target is therefore 10 ps
# earlier, for a landing near 5 ps after the mean.
set block_lag -5.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram7_* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach term [[$pin getNet] getITerms] {
        if {[$term isOutputSignal]} { set gate [$term getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue

    # the mean arrival at the block's registers at the slow corner, written beside its slow view; the view's own
    # insertion delay is its latest clock pin's, which a late memory can set
    set insertion ""
    foreach lib $::env(LIB_FILES) {
        set master [[$inst getMaster] getName]
        if {[file tail $lib] ne "${master}_ss.lib"} continue
        set clock_file [file join [file dirname $lib] ${master}_clock.tcl]
        if {![file exists $clock_file]} {
            error "cts: $clock_file is missing"
        }
        source $clock_file
        set insertion $block_register_mean($master)
    }
    if {$insertion eq ""} {
        error "cts: no register mean for [$inst getName] beside its slow view"
    }

    set mean [register_mean]
    set gate_pin [$gate findITerm CLK]
    set clock_pin [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
    set before [get_property $clock_pin arrival_max_rise]
    set pads [aim_clock $gate_pin $clock_pin [expr {$mean + $block_lag - $insertion}] 1e6 {}]
    puts [format "block clock [$inst getName]: registers' mean %.1f ps, block registers %.1f ps behind the pin, pin %.1f ps before and %.1f ps after (%d pads), gate on %s" \
        $mean $insertion $before [get_property $clock_pin arrival_max_rise] $pads [[$gate_pin getNet] getName]]
}

estimate_parasitics -placement
report_stage 5_cts_before_repair

# setup at the slow corner, then hold at both with no margin, since the later stages repair hold again on
# better wires
# With a margin of exactly 0 the repair also pads every endpoint that meets hold narrowly, which put 827
# cells into kv_core and 338 into the top at the route stage of release 1.3; just under 0 it pads none.
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 10
repair_timing -hold -hold_margin -0.001
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/5_cts_tree.rpt
report_stage 5_cts
save_stage 5_cts
