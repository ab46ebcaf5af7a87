# Layout commands that belong to the layout tool alone, for flow scripts that source $::env(LAYOUT_HOOKS)

# keep the given nets' new wire on a range of routing layers
proc hold_route_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# opens by metal and router markers of a routed design; writes the markers to report
proc routing_faults {report} {
    set faults [check_wiring]
    detailed_route -check_only -output_drc $report
    set input [open $report]
    set markers [regexp -all {violation type} [read $input]]
    close $input
    return [expr {$faults + $markers}]
}
