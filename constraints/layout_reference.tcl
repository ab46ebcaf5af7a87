# The reference of the top's port budgets in the layout's sessions.
#
# Sign-off times one corner at a time and counts each port's budget from the register nearest that corner's mean
# clock arrival: an input's data leave at that register's late arrival for setup and its early one for hold, and
# an output's data are due by its late arrival for setup and after its early one for hold. The layout's sessions
# behind the tree differ from that in two ways:
# - They load the slow and the fast corner together, where at_mean_arrival takes the one register nearest both
#   means at once. The gated banks and the pass-through's own tree shift differently between the corners, so that
#   register lay up to 9 ps from one corner's mean.
# - The layout's timer takes an output's reference register as a capture clock: its early arrival for setup and
#   its late one for hold, each less the common part of the tree. On the last layouts that read the clamp paths
#   into m_axi_wdata 30 ps worse for setup than sign-off did, and kv_core's outputs about 15 ps worse for hold,
#   where the route stage put a delay cell that then cost setup at sign-off.
# Setup is timed at the slow corner and hold at the fast one, so the layout gives each side its own reference:
# the -max budgets of inputs count from the register nearest the slow corner's mean, and the -min budgets, set
# with -add_delay beside them, from the register nearest the fast corner's. Outputs take the clock's own edge and a
# budget less that register's arrival as sign-off reads it (late at the slow corner, early at the fast one), so
# that both timers see the same required times at the corners that bind; at the other two the layout reads them
# looser. In a session with one corner the inputs use at_mean_arrival and the outputs that corner's register.
# Before the tree, all count from the clock's edge.

# {pin early late} of the register whose mean of early and late arrival lies nearest the mean of all, at a scene
proc layout_nearest {clock scene} {
    if {[info exists ::layout_nearest_found($clock,$scene)]} {
        return $::layout_nearest_found($clock,$scene)
    }
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late]} {
            dict set arrivals $pin [list $early $late]
        }
    }
    if {![dict size $arrivals]} {
        error "layout_reference: no register of $clock has an arrival at the scene $scene"
    }
    set mids [lmap times [dict values $arrivals] { expr {([lindex $times 0] + [lindex $times 1]) / 2.0} }]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set best ""
    set best_gap 1e9
    dict for {pin times} $arrivals {
        set gap [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best [concat [list $pin] $times]
        }
    }
    set ::layout_nearest_found($clock,$scene) $best
    return $best
}

proc layout_tree_built {} {
    expr {[info exists ::clock_tree_built] && $::clock_tree_built}
}

# the scene that times one side, or "" with a single scene
proc layout_scene {side} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {"slow" in $scenes && "fast" in $scenes} {
        return [dict get {max slow min fast} $side]
    }
    return ""
}

# the words for an input's budget on one side: '-clock CLOCK -reference_pin PIN'
proc layout_reference {clock side} {
    if {![layout_tree_built] || [layout_scene $side] eq ""} {
        return [at_mean_arrival $clock]
    }
    return [list -clock $clock -reference_pin [lindex [layout_nearest $clock [layout_scene $side]] 0]]
}

# an output's clock words and the shift of its budget on one side: {{-clock CLOCK} PS}
proc layout_output {clock side} {
    if {![layout_tree_built]} {
        return [list [list -clock $clock] 0.0]
    }
    set scene [layout_scene $side]
    if {$scene eq ""} {
        set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    }
    lassign [layout_nearest $clock $scene] pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    return [list [list -clock $clock] [expr {-$arrival}]]
}
