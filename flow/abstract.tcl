# kv_core's views for the top, from its routed database: the LEF, or the Liberty of one corner
set timing_view 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/save.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/kv_core.lef
} else {
    set_propagated_clock [all_clocks]
    extract_wires kv_core_$::env(VIEW)
    write_timing_model -library_name kv_core_$::env(VIEW) $build/kv_core_$::env(VIEW).lib
}
