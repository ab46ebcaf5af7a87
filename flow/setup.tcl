# libraries, design and constraints of one level, at one corner or two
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

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    read_sdc $::env(SDC_FILE)
}
source $platform/setRC.tcl
