# gatesyn script: one level, scan-ready, at the slow corner
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries: every Vt at SS, the memories last since the first file sets the units
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)

# Registers keep their names and are never dropped as constant or equal, so that sign-off's RTL check and the
# equivalence check can pair them. Each register stores its source's value, not the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $::env(BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top -include $::env(RTL_INCLUDE) {*}$boxes {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt

# area for the outline, with every flop counted as its scan twin and the memories apart
set cell_area 0.0
set macros {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set lib_cell [get_lib_cells -quiet */$name]
    if {$lib_cell eq ""} continue
    set area [get_property $lib_cell area]
    if {[string match fakeram* $name]} {
        dict incr macros $name
        continue
    }
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} $name -> drive vt]} {
        set area [get_property [get_lib_cells */SDFH${drive}_ASAP7_75t_$vt] area]
    }
    set cell_area [expr {$cell_area + $area}]
}
set file [open $out/synth_area.tcl w]
puts $file "set cell_area($top) [format %.1f $cell_area]"
puts $file "set macros($top) [list $macros]"
puts $file "set cell_count($top) [llength [get_cells *]]"
close $file
