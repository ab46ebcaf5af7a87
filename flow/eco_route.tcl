# Routes a metal-only change's nets in a scratch design read from DEF, every other wire held
#
# The router moves neighbours to make way, whatever their wire type, so every net that the change does not touch
# becomes special here, its shapes special wires, which the router never moves. The touched nets keep the wire
# they have and are routed on ROUTE_LAYERS only. Via cuts are barred along their wire above the top layer, except
# where they already have a via, so that a new branch cannot land on it and change that layer's mask.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_IN)
source $::env(LAYOUT_HOOKS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set input [open $::env(NETS_FILE)]
set names [split [string trim [read $input]] "\n"]
close $input
set touched [dict create]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco route: no net $name" }
    dict set touched $name $net
}
lassign [split $::env(ROUTE_LAYERS) -] bottom_name top_name
set top_level [[$tech findLayer $top_name] getRoutingLevel]

# held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                [expr {[$box yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# Cuts barred under the touched nets' upper wire. A bar stops 0.1 um short of each via of the net on that cut.
set margin [ord::microns_to_dbu 0.1]
set end_clearance [ord::microns_to_dbu 0.04]
set bars 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set segments {}
    set vias [dict create]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict lappend vias [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend segments [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach segment $segments {
        lassign $segment layer x1 y1 x2 y2
        set cut [$layer getLowerLayer]
        set horizontal [expr {($x2 - $x1) > ($y2 - $y1)}]
        # a thin bar on the centre line, short of the ends, so that neighbours' cuts keep their spacing
        if {$horizontal} {
            set middle [expr {($y1 + $y2) / 2}]
            set start [expr {$x1 + $end_clearance}]
            set end [expr {$x2 - $end_clearance}]
        } else {
            set middle [expr {($x1 + $x2) / 2}]
            set start [expr {$y1 + $end_clearance}]
            set end [expr {$y2 - $end_clearance}]
        }
        set gaps {}
        if {[dict exists $vias [$cut getName]]} {
            foreach via [dict get $vias [$cut getName]] {
                lassign $via vx1 vy1 vx2 vy2
                if {$vx2 < $x1 || $vx1 > $x2 || $vy2 < $y1 || $vy1 > $y2} continue
                lappend gaps [expr {$horizontal ? [list [expr {$vx1 - $margin}] [expr {$vx2 + $margin}]] \
                    : [list [expr {$vy1 - $margin}] [expr {$vy2 + $margin}]]}]
            }
        }
        lappend gaps [list $end $end]
        foreach gap [lsort -integer -index 0 $gaps] {
            lassign $gap low high
            set low [expr {min($low, $end)}]
            if {$low > $start} {
                if {$horizontal} {
                    odb::dbObstruction_create $block $cut $start [expr {$middle - 1}] $low [expr {$middle + 1}]
                } else {
                    odb::dbObstruction_create $block $cut [expr {$middle - 1}] $start [expr {$middle + 1}] $low
                }
                incr bars
            }
            set start [expr {max($start, $high)}]
        }
    }
}
puts "eco route: $held nets held, [dict size $touched] routed on $::env(ROUTE_LAYERS), $bars cut bars"

set_routing_layers -signal M2-M7 -clock M2-M7
hold_route_layers [dict values $touched] $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1
write_def $::env(DEF_OUT)
