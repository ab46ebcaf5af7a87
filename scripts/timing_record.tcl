# Endpoints by setup slack and the worst path of each unit, over both levels flat: each level's final netlist and
# parasitics, kv_core's under u_core, timed with the top's constraints of one mode at one corner and grade. With
# LEVEL=kv_core, kv_core alone with its own constraints and budgets of that grade.
# Environment: MODE, CORNER, GRADE, TOP_DIR and KV_DIR (sign-off output folders), LIBS, OUT (file prefix), LEVEL.
# Writes OUT.endpoints.csv (unit, endpoint, slack in ps) for every endpoint with less than 100 ps of setup slack,
# and OUT.paths.txt with the worst path of each unit and its logic depth and cell, wire and clock parts.

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "RECORD FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set mode [require MODE]
set corner [require CORNER]
set top_dir [require TOP_DIR]
set kv_dir [require KV_DIR]
set out [require OUT]
set ::GRADE [require GRADE]

foreach lib [require LIBS] {
  read_liberty $lib
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
read_verilog $kv_dir/layout/final.v
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
set SIGNOFF_CORNER $corner
if {$level eq "kv_core"} {
  link_design kv_core
  read_spef $kv_dir/parasitics/$corner.spef
  source constraints/kv_core.$mode.sdc
} else {
  read_verilog $top_dir/layout/final.v
  link_design calypso_kvc
  read_spef $top_dir/parasitics/$corner.spef
  read_spef -path u_core $kv_dir/parasitics/$corner.spef
  source constraints/calypso_kvc.$mode.sdc
}
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]

# unit of a pin: kv_core's units as u_core/UNIT, the top's as UNIT, ports as port
proc unit_of {name} {
  if {$::level eq "kv_core"} {
    if {[string first / $name] < 0 && [string first . $name] < 0} { return port }
    regsub {^\\} $name {} name
    return "u_core/[lindex [split [lindex [split $name /] 0] .] 0]"
  }
  if {[string first / $name] < 0} { return port }
  set parts [split $name /]
  if {[lindex $parts 0] eq "u_core"} {
    set leaf [lindex $parts 1]
    regsub {^\\} $leaf {} leaf
    return "u_core/[lindex [split $leaf .] 0]"
  }
  set leaf [lindex $parts 0]
  regsub {^\\} $leaf {} leaf
  return [lindex [split $leaf .] 0]
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 100 -sort_by_slack]
if {![llength $paths]} {
  puts "RECORD FAIL: no path with less than 100 ps of setup slack"
  exit 1
}
set csv [open $out.endpoints.csv w]
puts $csv "# $mode $corner grade $::GRADE, endpoints with setup slack below 100 ps, from scripts/timing_record.tcl"
puts $csv "unit,endpoint,slack_ps,startpoint"
array set worst {}
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set slack [get_property $path slack]
  set unit [unit_of $end]
  puts $csv [format "%s,%s,%.1f,%s" $unit $end $slack $start]
  if {![info exists worst($unit)]} { set worst($unit) $path }
}
close $csv

# the worst path of each unit: logic depth, cell and wire delay of the data path, and clock arrivals
set text [open $out.paths.txt w]
puts $text "# $mode $corner grade $::GRADE, the worst setup path of each unit, from scripts/timing_record.tcl"
foreach unit [lsort [array names worst]] {
  set path $worst($unit)
  set points [get_property $path points]
  set cells 0.0
  set wires 0.0
  set depth 0
  set previous ""
  set first 1
  set lines {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {$first} {
      set launch $arrival
      set first 0
      set previous $arrival
      set cell [expr {[get_property $pin is_port] ? "port" : [get_property [get_cells -of_objects $pin] ref_name]}]
      lappend lines [format "    %8.1f  %s (%s)" $arrival $name $cell]
      continue
    }
    set step [expr {$arrival - $previous}]
    if {[get_property $pin is_port]} {
      set wires [expr {$wires + $step}]
      lappend lines [format "    %8.1f  %s (port)" $arrival $name]
    } elseif {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $step}]
      incr depth
      lappend lines [format "    %8.1f  %s (%s, +%.1f)" $arrival $name [get_property [get_cells -of_objects $pin] ref_name] $step]
    } else {
      set wires [expr {$wires + $step}]
    }
    set previous $arrival
  }
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  set required [expr {$previous + $slack}]
  puts $text [format "%s: slack %.1f ps, %s -> %s" $unit $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
  puts $text [format "  launch %.1f ps (clock arrival and clock-to-output), cells %.1f ps in %d stages, wires %.1f ps, arrival %.1f, required %.1f" \
    $launch $cells $depth $wires $previous $required]
  foreach line $lines { puts $text $line }
}
close $text
puts "RECORD PASS: $mode $corner grade $::GRADE, [llength $paths] endpoints below 100 ps"
exit 0
