# The reference pin of the top's port budgets in the layout's sessions. With the slow and the fast corner loaded,
# at_mean_arrival takes the register that lies nearest both corners' means at once, which here can sit 9 ps
# before the fast corner's own mean. Hold at the ports is repaired at the fast corner, and sign-off times one
# corner at a time against that corner's mean, so the layout takes the register nearest the fast corner's mean
# among those within 5 ps of the slow corner's; without it the repair put a delay cell on every act_in bit that
# sign-off did not ask for. The register nearest the fast mean alone can lie far from the slow mean, since the
# gated banks and the pass-through's own tree shift differently between the corners, and setup at the ports
# then counted from it went unrepaired. kv_core keeps at_mean_arrival. A session with one corner, or before the
# tree, uses at_mean_arrival.
proc layout_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [at_mean_arrival $clock]
    }
    if {"fast" ni [lmap scene [sta::scenes] { $scene name }]} {
        return [at_mean_arrival $clock]
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set times {}
        foreach corner {slow fast} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            if {[regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late]} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
        if {[llength $times] == 2} { lappend arrivals $pin $times }
    }
    if {![llength $arrivals]} {
        error "layout_reference: no register of $clock has an arrival at both corners"
    }
    set slow_mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times 0}]] / [dict size $arrivals]}]
    set fast_mean [expr {[tcl::mathop::+ {*}[lmap times [dict values $arrivals] {lindex $times 1}]] / [dict size $arrivals]}]

    # nearest the fast corner's mean among the registers within 5 ps of the slow corner's, so that setup at the
    # ports counts from the slow mean as well
    set best ""
    set best_gap 1e9
    dict for {pin times} $arrivals {
        lassign $times slow fast
        if {abs($slow - $slow_mean) > 5.0} continue
        set gap [expr {abs($fast - $fast_mean)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best $pin
        }
    }
    if {$best eq ""} {
        return [at_mean_arrival $clock]
    }
    return [list -clock $clock -reference_pin $best]
}
