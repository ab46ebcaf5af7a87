# kv_core's port budgets as the flat run sees them, sourced by flat_timing.tcl in func mode. Each port's arrival
# (inputs) or required time (outputs) is taken against the mean clock arrival at kv_core's registers, in the
# terms of kv_core's own set_input_delay and set_output_delay, and written to BUDGETS.

proc budget_fail {message} {
  puts "FLAT FAIL: $::mode $::corner budgets: $message"
  exit 1
}

set clock [get_clocks clk]
set period [sta::time_sta_ui [$clock period]]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

# mean arrival at kv_core's registers, midway between early and late
set sum 0.0
set count 0
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  if {![string match u_core/* [get_full_name $pin]]} continue
  if {[get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || abs($early) > 1e6 || abs($late) > 1e6} {
    budget_fail "no clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + ($early + $late) / 2 - $rise}]
  incr count
}
if {$count == 0} {
  budget_fail "no kv_core registers on clk"
}
set mean [expr {$sum / $count}]

# the flat constraints' uncertainties on clk, which kv_core's own checks add again
set setup_uncertainty 27.0
set hold_uncertainty 8.0

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The partition's ports are hierarchical pins here, which carry no timing: each is read at kv_core's cells on
# it, its loads for an input and its driver for an output.
# Arrival at a pin and slack of the worst path of a delay kind (max, min) through it with an edge, both of that
# one path, or INF INF with no such path. The pin's own slack property can disagree with that path (77.3 against
# 60.4 ps of hold at one output), and the latest arrival at the pin need not be the worst path's.
proc path_times {kind edge pin} {
  set ends [find_timing_paths -path_delay $kind -${edge}_through $pin -group_path_count 1]
  if {![llength $ends]} { return {INF INF} }
  set end [lindex $ends 0]
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
      return [list [get_property $point arrival] [get_property $end slack]]
    }
  }
  budget_fail "the worst $kind path through [get_full_name $pin] does not pass it"
  return {INF INF}
}

proc partition_cells {pin direction} {
  set cells {}
  foreach leaf [get_pins -quiet -of_objects [get_nets -quiet u_core/[get_property $pin lib_pin_name]]] {
    if {![string match u_core/* [get_full_name $leaf]] || [get_property $leaf is_hierarchical]} continue
    set leaf_direction [get_property $leaf direction]
    if {($direction eq "input" && $leaf_direction eq "input") || ($direction eq "output" && $leaf_direction eq "output")} {
      lappend cells $leaf
    }
  }
  return $cells
}

# the budgets that kv_core was signed off against, by bus
set table {}
set source [open $budget_table]
foreach line [split [read $source] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "bus,*" $line]} continue
  set fields [split $line ,]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 2]] || ![string is integer -strict [lindex $fields 3]]} {
    budget_fail "cannot parse '$line' in $budget_table"
  }
  dict set table [lindex $fields 0],[lindex $fields 1] [lrange $fields 2 3]
}
close $source

set file [open $budgets w]
puts $file "# flat func $corner, kv_core mean register clock arrival [format %.1f $mean] ps over $count registers"
puts $file "port,direction,late_ps,early_ps"
set unconstrained 0
set beyond {}
foreach pin [get_pins u_core/*] {
  set name [get_property $pin lib_pin_name]
  if {$name eq "clk"} continue
  set direction [get_property $pin direction]
  set cells [partition_cells $pin $direction]
  if {![llength $cells]} {
    puts $file "$name,$direction,unconnected,unconnected"
    incr unconstrained
    continue
  }
  set late -
  set early -
  set late_list {}
  set early_list {}
  foreach leaf $cells {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set arrival [get_property $leaf arrival_max_$edge]
        if {[finite $arrival]} { lappend late_list [expr {$arrival - $rise - $mean}] }
        set arrival [get_property $leaf arrival_min_$edge]
        if {[finite $arrival]} { lappend early_list [expr {$arrival - $rise - $mean}] }
      } else {
        # the latest and earliest times the top can take the data, from the worst path through the pin
        lassign [path_times max $edge $leaf] arrival slack
        if {[finite $arrival] && [finite $slack]} {
          lappend late_list [expr {$period + $mean - $setup_uncertainty - ($arrival + $slack - $rise)}]
        }
        lassign [path_times min $edge $leaf] arrival slack
        if {[finite $arrival] && [finite $slack]} {
          lappend early_list [expr {$mean + $hold_uncertainty - ($arrival - $slack - $rise)}]
        }
      }
    }
  }
  if {$direction eq "input"} {
    if {[llength $late_list]} { set late [format %.1f [tcl::mathfunc::max {*}$late_list]] }
    if {[llength $early_list]} { set early [format %.1f [tcl::mathfunc::min {*}$early_list]] }
  } else {
    if {[llength $late_list]} { set late [format %.1f [tcl::mathfunc::max {*}$late_list]] }
    if {[llength $early_list]} { set early [format %.1f [tcl::mathfunc::min {*}$early_list]] }
  }
  if {$late eq "-" && $early eq "-"} { incr unconstrained }
  puts $file "$name,$direction,$late,$early"

  # The top must keep within the budget: arrive or require no later than its max, no earlier than its min.
  # a bit with a budget of its own (a bus whose bits lie far apart) takes that one, the others their bus's
  set bus [regsub {\[\d+\]$} $name ""]
  if {[dict exists $table $name,$direction]} {
    set bus $name
  }
  if {![dict exists $table $bus,$direction]} {
    budget_fail "no budget for $bus ($direction) in $budget_table"
  }
  lassign [dict get $table $bus,$direction] budget_max budget_min
  if {$late ne "-" && $late > $budget_max} {
    lappend beyond [format "%s late %.1f ps over the budget of %d" $name $late $budget_max]
  }
  if {$early ne "-" && $early < $budget_min} {
    lappend beyond [format "%s early %.1f ps under the budget of %d" $name $early $budget_min]
  }
}
close $file
# worst slack at kv_core's own endpoints, to set beside kv_core's sign-off
set inside_setup 1e9
set inside_hold 1e9
foreach pin [all_registers -data_pins] {
  if {![string match u_core/* [get_full_name $pin]]} continue
  set slack [get_property $pin slack_max]
  if {[finite $slack] && $slack < $inside_setup} { set inside_setup $slack }
  set slack [get_property $pin slack_min]
  if {[finite $slack] && $slack < $inside_hold} { set inside_hold $slack }
}
if {$inside_setup == 1e9 || $inside_hold == 1e9} {
  budget_fail "no timed endpoint under u_core"
}
puts [format "flat %s %s budgets: worst at kv_core's registers and memories, setup %.1f ps, hold %.1f ps" \
  $mode $corner $inside_setup $inside_hold]
puts [format "flat %s %s budgets: kv_core mean clock arrival %.1f ps, %d ports without a timed path or a cell,\
 %d beyond kv_core's budgets" $mode $corner $mean $unconstrained [llength $beyond]]
if {[llength $beyond]} {
  foreach line [lrange $beyond 0 9] { puts "flat $mode $corner budgets: $line" }
  puts "FLAT FAIL: $mode $corner: [llength $beyond] ports of kv_core beyond the budgets it was signed off against"
  set failed 1
}
