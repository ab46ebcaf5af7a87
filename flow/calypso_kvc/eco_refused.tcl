# Release 1.3: STATUS.REFUSED from one spare cluster of release 1.2's routed top, by metal alone
#
# The flag is rebuilt from nets that the routed netlist already has. Each was found by simulating the routed
# netlist against the patched RTL on random register states, and the ECO's equivalence check proves the result.
# The flop keeps the flag at QN, so D takes the next flag inverted:
#   D       = ~rst_n_q | ~(bus_ack & bus_err | flag & ~(plain_write & hit_status & bus_wdata[11]))
#   read 11 = old read 11 | hit_status & ~bus_write & flag
# No cell is added, removed, resized or moved. The nets whose pins change are written out for the router, which
# holds every other wire (flow/eco_route.tcl).
source flow/setup.tcl
source flow/save.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "eco: net [$net getName] has no driver"
}

# highest routing level of a net's wire, 0 if it has none
proc top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set top [expr {max($top, [[$shape getTechLayer] getRoutingLevel])}]
    }
    return $top
}

# taps: net, the cell and pin that drive it in release 1.2, and what it carries
set taps {
    ack_n     _04748_  _13441_ Y  "~bus_ack"
    error     _11151_  _19832_ Y  "bus_err"
    status_wr _07085_  _15766_ Y  "plain_write & hit_status"
    status    _04754_  _13447_ Y  "hit_status"
    read_old  _04850_  _13543_ Y  "bus_rdata[11] of release 1.2"
}
set tap_nets [dict create]
foreach {key net_name cell pin text} $taps {
    set net [find_net $net_name]
    set drive [driver $net]
    if {[$drive getName] ne $cell} {
        error "eco: $net_name is driven by [$drive getName], not $cell: this is not release 1.2's netlist"
    }
    dict set tap_nets $key $net
}
# the response register's capture mux, whose data pins take the new read bit
set capture_mux [find_inst _13544_]
foreach pin {A2 A3} {
    if {[[$capture_mux findITerm $pin] getNet] ne [dict get $tap_nets read_old]} {
        error "eco: _13544_/$pin is not on the old read bit"
    }
}

# The register block's own cluster nearest to its registers, by query, since the flag is one of them
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match {u_regs.*} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {!$count} { error "eco: no register of the register block" }
set tap_x [expr {$sum_x / $count}]
set tap_y [expr {$sum_y / $count}]

set spares [dict create]
set input [open $::env(SPARES_IN)]
gets $input
while {[gets $input line] >= 0} {
    lassign [split $line ,] cell cluster kind
    dict lappend spares $cluster [list $kind $cell]
}
close $input

proc idle {inst cluster} {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
            return 0
        }
    }
    return 1
}

# the cluster matching pattern with the cells needed idle, nearest to a point: name, distance, idle cells by kind
proc nearest_cluster {x y needed pattern} {
    set best ""
    set best_distance 1e9
    dict for {cluster members} $::spares {
        if {![string match $pattern $cluster]} continue
        set free [dict create]
        foreach member $members {
            lassign $member kind cell
            set inst [find_inst $cell]
            if {[idle $inst $cluster]} { dict lappend free $kind $inst }
        }
        set complete 1
        dict for {kind number} $needed {
            if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $number} { set complete 0 }
        }
        if {!$complete} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [centre [find_inst [lindex $member 1]]] cell_x cell_y
            set sum_x [expr {$sum_x + $cell_x}]
            set sum_y [expr {$sum_y + $cell_y}]
        }
        set centre_x [expr {$sum_x / [llength $members]}]
        set centre_y [expr {$sum_y / [llength $members]}]
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance < $best_distance} {
            set best [list $cluster $distance $free $centre_x $centre_y]
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no cluster $pattern has the cells $needed" }
    return $best
}

# The flag comes from the register block's own cluster nearest to its registers, the read bit from the cluster
# nearest to the response register's capture mux, since that path crosses from pclk within one clk period.
lassign [nearest_cluster $tap_x $tap_y {inv1 1 nand2 1 aoi22 1 or2 1 sdff 1} spare_regs_*] \
    flag_cluster flag_distance flag_cells flag_x flag_y
lassign [centre $capture_mux] mux_x mux_y
lassign [nearest_cluster $mux_x $mux_y {and2 1 ao22 1} spare_*] read_cluster read_distance read_cells read_x read_y
puts [format "eco: flag from %s, %.1f um from the centre of the register block's %d registers (%.1f, %.1f)" \
    $flag_cluster $flag_distance $count $tap_x $tap_y]
puts [format "eco: read bit from %s, %.1f um from the capture mux" $read_cluster $read_distance]

proc take {cells_name kind} {
    upvar #0 $cells_name cells
    set list [dict get $cells $kind]
    dict set cells $kind [lrange $list 1 end]
    return [lindex $list 0]
}

proc distance {inst x y} {
    lassign [centre $inst] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Copies of a signal behind its buffers and inverters, each with its polarity against the root; the nearest one
# of the wanted polarity whose wire stays on M1 to M4 is tapped.
proc nearest_copy {root polarity x y} {
    set queue [list [list $root 1]]
    set best ""
    set best_distance 1e9
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net sign
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$sign == $polarity && [top_level $net] <= 4} {
            set distance [distance [driver $net] $x $y]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next [[[$term getInst] findITerm Y] getNet]
                lappend queue [list $next $sign]
            } elseif {[regexp {^INV} $master]} {
                set next [[[$term getInst] findITerm Y] getNet]
                lappend queue [list $next [expr {-$sign}]]
            }
        }
    }
    if {$best eq ""} { error "eco: no copy of [$root getName] on M1 to M4" }
    return $best
}

set reset_n [nearest_copy [[[find_inst {rst_n_q$_DFF_P_}] findITerm QN] getNet] 1 $flag_x $flag_y]
set write_n [nearest_copy [[[find_inst {u_apb.hold_write$_DFFE_PP_}] findITerm QN] getNet] 1 $read_x $read_y]
set wdata11 [nearest_copy [[[find_inst {u_apb.hold_wdata\[11\]$_DFFE_PP_}] findITerm QN] getNet] -1 $flag_x $flag_y]

# Clock and scan: the register block's register nearest to the cluster whose QN feeds the next flop's SI
# directly, on a wire that stays on M1 to M4. The new flop takes its leaf clock and scan enable and follows it in
# the chain.
set link ""
set link_distance 1e9
foreach inst [$block getInsts] {
    if {![string match {u_regs.*} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    set next ""
    foreach term [$output getITerms] {
        if {[[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
    }
    if {$next eq "" || [top_level $output] > 4} continue
    set distance [distance $inst $flag_x $flag_y]
    if {$distance < $link_distance} {
        set link $inst
        set link_next $next
        set link_distance $distance
    }
}
if {$link eq ""} { error "eco: no register block register to follow in a chain" }
set clock [[$link findITerm CLK] getNet]
set scan_enable [[$link findITerm SE] getNet]
set scan_in [[$link findITerm QN] getNet]

# the cluster's cells, inputs off the ties
set flop [take flag_cells sdff]
set used [list \
    [list [take flag_cells inv1]  $flag_cluster "bus_ack" {A ack_n} {Y ack}] \
    [list [take flag_cells nand2] $flag_cluster "~(plain_write & hit_status & bus_wdata[11])" \
        {A status_wr B wdata11} {Y keep}] \
    [list [take flag_cells aoi22] $flag_cluster "~(bus_ack & bus_err | flag & keep)" \
        {A1 ack A2 error B1 flag B2 keep} {Y hold_n}] \
    [list [take flag_cells or2]   $flag_cluster "D of the flag, inverted" {A reset_n B hold_n} {Y next_n}] \
    [list $flop                   $flag_cluster "STATUS.REFUSED at QN" \
        {D next_n CLK clock SE scan_enable SI scan_in} {QN flag}] \
    [list [take read_cells and2]  $read_cluster "~bus_write & flag" {A write_n B flag} {Y read_flag}] \
    [list [take read_cells ao22]  $read_cluster "bus_rdata[11] with REFUSED" \
        {A1 read_old A2 high B1 status B2 read_flag} {Y read_new}] \
]

set clusters [lsort -unique [list $flag_cluster $read_cluster]]
foreach cluster $clusters {
    foreach tie {lo hi} {
        [find_net ${cluster}_$tie] setDoNotTouch 0
    }
}
set nets [dict merge $tap_nets [dict create reset_n $reset_n write_n $write_n wdata11 $wdata11 clock $clock \
    scan_enable $scan_enable scan_in $scan_in high [find_net ${read_cluster}_hi]]]
foreach {key name} {ack eco_refused_ack keep eco_refused_keep hold_n eco_refused_hold_n next_n eco_refused_next_n
        flag u_regs.refused_q read_flag eco_refused_read read_new eco_refused_rdata11} {
    dict set nets $key [odb::dbNet_create $block $name]
}

set changed [dict create]
proc mark {net} {
    dict set ::changed [$net getName] $net
}
foreach cluster $clusters {
    mark [find_net ${cluster}_lo]
    mark [find_net ${cluster}_hi]
}

set rows {}
foreach cell $used {
    lassign $cell inst cluster function inputs outputs
    $inst setDoNotTouch 0
    foreach {pin key} [concat $inputs $outputs] {
        set term [$inst findITerm $pin]
        if {[$term getNet] ne "NULL"} { $term disconnect }
        set net [dict get $nets $key]
        $term connect $net
        mark $net
    }
    lappend rows [format "%s,%s,%s,\"%s\"" [$inst getName] $cluster [[$inst getMaster] getName] $function]
}

# the new read bit into the capture mux, the flag into the chain
foreach pin {A2 A3} {
    set term [$capture_mux findITerm $pin]
    $term disconnect
    $term connect [dict get $nets read_new]
}
set term [$link_next findITerm SI]
$term disconnect
$term connect [dict get $nets flag]

# Nets that lost a pin lose their wire and are routed again whole, so they must lie on M1 to M4. The others keep
# their wire, and only the new branch is routed.
set rerouted [list [[dict get $nets read_old] getName] [$scan_in getName]]
foreach cluster $clusters {
    lappend rerouted ${cluster}_lo ${cluster}_hi
}
foreach name $rerouted {
    set net [find_net $name]
    if {[top_level $net] > 4} {
        error "eco: $name loses a pin but has wire above M4"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# what the router takes, the chain list and the spare list
write_db $build/9_refused_edit.odb
write_def $build/9_refused_edit.def

set output [open $build/9_refused_nets.txt w]
puts $output [join [lsort [dict keys $changed]] "\n"]
close $output

set output [open $build/9_refused_spares.csv w]
puts $output "cell,cluster,master,function"
puts $output [join $rows "\n"]
close $output

set link_name [$link getName]
set input [open $::env(SCAN_CHAINS_IN)]
set chains [read $input]
close $input
set output [open $build/scan_chains.txt w]
set found 0
foreach line [split [string trimright $chains "\n"] "\n"] {
    set members [lrange $line 4 end]
    set index [lsearch -exact $members $link_name]
    if {$index >= 0} {
        set members [linsert $members [expr {$index + 1}] [$flop getName]]
        set line [list {*}[lrange $line 0 2] [llength $members] {*}$members]
        incr found
    }
    puts $output $line
}
close $output
if {$found != 1} { error "eco: $link_name is in $found chains" }

puts [format "eco: flop %s after %s on %s, scan enable %s; reset %s, ~write %s, wdata[11] %s" [$flop getName] \
    $link_name [$clock getName] [$scan_enable getName] [$reset_n getName] [$write_n getName] [$wdata11 getName]]
puts "eco: [dict size $changed] nets to route, [llength $rerouted] of them whole"
