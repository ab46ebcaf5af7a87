# Release 1.3: the spliced DEF of the ECO as a database, with its netlist, wires and timing at both corners
set ::clock_tree_built 1
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# dont_touch and locked places, which DEF does not carry, as the edited database had them
set input [open $::env(ATTRIBUTES)]
while {[gets $input line] >= 0} {
    lassign $line kind name attribute
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "eco final: no $kind $name" }
    if {$attribute eq "dont_touch"} {
        $object setDoNotTouch 1
    } else {
        $object setPlacementStatus LOCKED
    }
}
close $input

# the floorplan's routing layers, which DEF does not carry either
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source flow/save.tcl
set_propagated_clock [all_clocks]

# the routing must be whole, with no marker
source $::env(LAYOUT_HOOKS)
set faults [routing_faults $build/9_refused_check.rpt]
if {$faults} {
    error "eco final: $faults opens or markers in the routing"
}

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
