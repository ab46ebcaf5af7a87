# libraries, design and constraints of one level, at one corner or two

# procedures for options that only the layout tool in use has (tools/)
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set build $::env(LEVEL_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
# one corner, or the slow and the fast one for repair after the tree
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# the previous stage's database, or the netlist
if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

source $platform/setRC.tcl

# Behind the tree, port budgets count from the register nearest the mean clock arrival, which the constraints
# choose as they are read. They are therefore read with the clocks propagated and the wires known: the stage's
# extracted wires where its input has them, else estimates from the placement. Read without, every register
# stood at the same ideal arrival, and the top's layout counted its budgets from whichever came first.
if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
    set spef_in [file rootname $::env(STAGE_IN)].spef
    if {[file exists $spef_in]} {
        if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
            read_spef -corner slow $spef_in
            read_spef -corner fast $spef_in
        } else {
            read_spef $spef_in
        }
    } else {
        estimate_parasitics -placement
    }
}

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
}
