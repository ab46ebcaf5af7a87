# Clock arrival at the registers of both levels, sourced by flat_timing.tcl once the clocks are propagated

proc clock_fail {message} {
  puts "FLAT FAIL: $::mode $::corner $message"
  exit 1
}

if {![string is double -strict $clock_limit]} {
  clock_fail "CLOCK_LIMIT is not a number: $clock_limit"
}
puts [format "flat %s %s clocks: port registers within %s ps or 5%% of the period, whichever is larger, of the\
 flat mean (the sign-off clock check's rule on ASAP7)" $mode $corner $clock_limit]

# registers on the top's port paths, through kv_core's ports
set port_registers {}
foreach cell [concat \
                [get_fanout -from [all_inputs -no_clocks] -flat -only_cells -endpoints_only -trace_arcs enabled] \
                [get_fanin -to [all_outputs] -flat -only_cells -startpoints_only -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}

set core_registers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    clock_fail "$name is not propagated"
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
    clock_fail "$name has falling-edge registers, which this check does not measure"
  }
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set limit [expr {max($clock_limit, 0.05 * [sta::time_sta_ui [$clock period]])}]

  # arrival at each register, midway between early and late as sign-off takes it
  set arrivals {top {} u_core {}}
  set ports {}
  set missing {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      lappend missing "[get_full_name $pin] (early $early, late $late)"
      continue
    }
    set arrival [expr {($early + $late) / 2 - $rise}]
    set level [expr {[string match u_core/* [get_full_name $pin]] ? "u_core" : "top"}]
    dict lappend arrivals $level $arrival
    if {[dict exists $port_registers [get_full_name $cell]]} {
      lappend ports [list [get_full_name $pin] $arrival]
    }
  }

  if {[llength $missing]} {
    clock_fail "$name: [llength $missing] registers without clock arrival, such as [lindex $missing 0]"
  }

  # mean of each level and of both
  set all [concat [dict get $arrivals top] [dict get $arrivals u_core]]
  if {![llength $all]} {
    clock_fail "$name reaches no register"
  }
  set flat_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set line [format "flat %s %s %s: %d registers, flat mean %.1f ps" $mode $corner $name [llength $all] $flat_mean]
  set means {}
  foreach level {top u_core} {
    set times [dict get $arrivals $level]
    if {[llength $times]} {
      dict set means $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format ", %s %d at %.1f ps" $level [llength $times] [dict get $means $level]]
    } else {
      append line ", $level none"
    }
  }
  if {[dict size $means] == 2} {
    append line [format ", u_core - top %+.1f ps" [expr {[dict get $means u_core] - [dict get $means top]}]]
  }
  puts $line
  incr core_registers [llength [dict get $arrivals u_core]]

  # port registers against the flat mean
  if {![llength $ports]} {
    clock_fail "$name: no port registers found"
  }
  set times [lmap entry $ports {lindex $entry 1}]
  set ranked [lsort -real -decreasing -index 0 [lmap entry $ports {
    list [expr {abs([lindex $entry 1] - $flat_mean)}] {*}$entry
  }]]
  lassign [lindex $ranked 0] worst worst_pin worst_arrival
  set beyond 0
  foreach entry $ranked {
    if {[lindex $entry 0] > $limit} { incr beyond }
  }
  set range [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts [format "flat %s %s %s: %d port registers from %s, worst %.1f ps from the flat mean (%s at %.1f ps),\
 limit %.1f ps" $mode $corner $name [llength $ports] $range $worst $worst_pin $worst_arrival $limit]
  if {$worst > $limit} {
    puts [format "FLAT FAIL: %s %s %s: %d port registers more than %.1f ps from the flat mean" \
            $mode $corner $name $beyond $limit]
    set failed 1
  }

  # farthest port registers
  set file [open $report a]
  puts $file [format "\n%s: flat mean %.1f ps, port registers farthest from it (ps)" $name $flat_mean]
  foreach entry [lrange $ranked 0 19] {
    lassign $entry distance pin arrival
    puts $file [format "%8.1f %8.1f  %s" $distance $arrival $pin]
  }
  close $file
}

if {!$core_registers} {
  clock_fail "no register found under u_core"
}
