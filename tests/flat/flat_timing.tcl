# Flat timing of both levels: each level's final netlist and extracted parasitics, kv_core's under u_core,
# timed together with the top's constraints of one mode at one corner.
# Environment: MODE (func, kvoff, shift), CORNER (SS, FF), TOP_DIR and KV_DIR (sign-off output folders),
# LIBS (the corner's Liberty files, memories last), REPORT (file for the paths), CLOCK_LIMIT (ps, for
# flat_clocks.tcl).

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [require MODE]
set corner [require CORNER]
set top_dir [require TOP_DIR]
set kv_dir [require KV_DIR]
set report [require REPORT]
set clock_limit [require CLOCK_LIMIT]

foreach file [list $top_dir/layout/final.v $kv_dir/layout/final.v $top_dir/parasitics/$corner.spef \
                $kv_dir/parasitics/$corner.spef constraints/calypso_kvc.$mode.sdc] {
  if {![file exists $file]} {
    puts "FLAT FAIL: $file is missing"
    exit 1
  }
}

foreach lib [require LIBS] {
  read_liberty $lib
}

# netlists, the partition first so that the top links to it
read_verilog $kv_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design calypso_kvc

read_spef $top_dir/parasitics/$corner.spef
read_spef -path u_core $kv_dir/parasitics/$corner.spef

# The constraints count port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER $corner
source constraints/calypso_kvc.$mode.sdc
# With scan_en held at 1 the timer passes no edge through a clock gate, whose SE pin is then constant, so in
# shift none of kv_core's registers would be clocked. The gates' SE pins alone are taken as 0 here: the edge
# passes either way, and only the gates' enable checks are added, at the shift clock.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
set failed 0
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL: $mode $corner setup or hold"
  set failed 1
}

# clock arrival at the registers of both levels, in the same session
source [file join [file dirname [info script]] flat_clocks.tcl]

# kv_core's port budgets as seen over both levels
if {$mode eq "func"} {
  set budgets [require BUDGETS]
  set budget_table [require BUDGET_TABLE]
  source [file join [file dirname [info script]] flat_budgets.tcl]
}

if {$failed} {
  exit 1
}
puts "FLAT PASS: $mode $corner"
exit 0
