# Release 1.3: the routes of the touched nets into the edited database, with its netlist, wires and timing at both
# corners
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The scratch design's routes, as steps for the wire encoder. Every touched net is encoded anew, with the wire
# that it kept and its new branches, so that the database keeps its order, attributes and other wires as edited.
set scale [expr {[$block getDbUnitsPerMicron] / $::env(DEF_UNITS)}]
set encoder [odb::dbWireEncoder]
set net ""
set input [open $::env(ROUTES)]
while {[gets $input line] >= 0} {
    lassign $line step first second third fourth
    switch $step {
        net {
            if {$net ne ""} { $encoder end }
            set net [$block findNet $first]
            if {$net eq "NULL"} { error "eco final: no net $first" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            $encoder begin [odb::dbWire_create $net]
        }
        path {
            $encoder newPath [$tech findLayer $first] ROUTED
        }
        point {
            $encoder addPoint [expr {$first * $scale}] [expr {$second * $scale}]
        }
        rect {
            $encoder addRect [expr {$first * $scale}] [expr {$second * $scale}] [expr {$third * $scale}] \
                [expr {$fourth * $scale}]
        }
        via {
            set via [$tech findVia $first]
            if {$via ne "NULL"} {
                $encoder addTechVia $via
            } else {
                set via [$block findVia $first]
                if {$via eq "NULL"} { error "eco final: no via $first" }
                $encoder addVia $via
            }
        }
        default {
            error "eco final: unknown step '$line'"
        }
    }
}
if {$net ne ""} { $encoder end }
close $input

# the routing must be whole, with no marker
set faults [routing_faults $build/9_refused_check.rpt]
if {$faults} {
    error "eco final: $faults opens or markers in the routing"
}

set_propagated_clock [all_clocks]
save_stage 9_refused
extract_wires 9_refused
report_stage 9_refused

# the change's own paths
set flop [get_cells -of_objects [get_nets u_regs.refused_q]]
report_checks -through [get_nets u_regs.refused_q] -path_delay max -group_path_count 3 \
    -format full_clock_expanded > $build/9_refused_flag.rpt
report_checks -to [get_pins -of_objects $flop -filter "direction == input"] -path_delay min_max \
    -format full_clock_expanded >> $build/9_refused_flag.rpt
report_checks -through [get_nets eco_refused_rdata11] -path_delay min_max -format full_clock_expanded \
    >> $build/9_refused_flag.rpt
