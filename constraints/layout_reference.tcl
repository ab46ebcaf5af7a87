# The reference pin of the top's port budgets in the layout's sessions. With the slow and the fast corner loaded,
# at_mean_arrival takes the register that lies nearest both corners' means at once, which here can sit 9 ps
# before the fast corner's own mean. Hold at the ports is repaired at the fast corner, and sign-off times one
# corner at a time against that corner's mean, so the layout takes the register nearest the fast corner's mean;
# without it the repair put a delay cell on every act_in bit that sign-off did not ask for. Setup at the top's
# ports is then counted from that pin too, which the top's setup margin (37.7 ps in release 1.3) covers; kv_core,
# whose AXI ready inputs bind at setup, keeps at_mean_arrival. A session with one corner, or before the tree,
# uses at_mean_arrival.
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
        with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (\[0-9.eE+-\]+):(\[0-9.eE+-\]+)" $text -> early late]} {
            lappend arrivals $pin [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} {
        error "layout_reference: no register of $clock has an arrival at the fast corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set best ""
    set best_gap 1e9
    dict for {pin time} $arrivals {
        set gap [expr {abs($time - $mean)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set best $pin
        }
    }
    return [list -clock $clock -reference_pin $best]
}
