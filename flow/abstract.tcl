# kv_core's views for the top: the LEF, or the Liberty of one corner
set timing_view 1
source flow/setup.tcl

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/kv_core.lef
} else {
    estimate_parasitics -placement
    write_timing_model -library_name kv_core_$::env(VIEW) $build/kv_core_$::env(VIEW).lib
}
