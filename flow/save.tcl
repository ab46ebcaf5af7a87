# database and DEF of the stage just run
proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# timing, area and limits of the stage just run, at every corner loaded
proc report_stage {name} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::build/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::build/${name}_hold.rpt
    report_wns > $::build/${name}_summary.rpt
    report_tns >> $::build/${name}_summary.rpt
    report_worst_slack -min >> $::build/${name}_summary.rpt
    report_tns -min >> $::build/${name}_summary.rpt
    report_clock_skew >> $::build/${name}_summary.rpt
    report_design_area >> $::build/${name}_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::build/${name}_summary.rpt
}

# extracted wires of the stage into the timer, which takes them only from a SPEF, at every corner loaded
proc extract_wires {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
        read_spef -corner slow $::build/$name.spef
        read_spef -corner fast $::build/$name.spef
    } else {
        read_spef $::build/$name.spef
    }
}
