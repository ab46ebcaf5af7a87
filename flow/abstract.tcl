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

    # The view's insertion delay is that of the latest clock pin, a memory's where the tree aims one late. The top
    # aims the block's clock gate by the mean arrival at the block's registers, which it writes beside the view.
    if {$::env(VIEW) eq "ss"} {
        set total 0.0
        set count 0
        foreach term [get_pins -hierarchical */CLK] {
            set cell [get_property $term instance]
            if {![string match SDF* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} continue
            set arrival [get_property $term arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            set total [expr {$total + $arrival}]
            incr count
        }
        if {$count == 0} {
            error "abstract: no register clock arrivals in kv_core"
        }
        set file [open $build/kv_core_clock.tcl w]
        puts $file "# mean clock arrival at kv_core's $count registers at SS from its clock port, written by flow/abstract.tcl"
        puts $file [format "set block_register_mean(kv_core) %.1f" [expr {$total / $count}]]
        close $file
    }
}
