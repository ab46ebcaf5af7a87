# calypso_kvc's views for chip integration from its routed database, one view a session
set ::clock_tree_built 1
set view $::env(VIEW)
set output $::env(OUTPUT)
# clock ports without a driving cell in the timing models
if {$view eq "lib"} {
    set ::timing_view 1
}
source flow/setup.tcl

# abstract, with the supply pins on M9
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output

    set file [open $output]
    set text [read $file]
    close $file
    foreach supply {VDD VDD_KV VSS} {
        set start [string first "PIN $supply\n" $text]
        set body [string range $text $start [string first "END $supply\n" $text $start]]
        if {$start < 0 || ![string match "*LAYER M9 *" $body]} {
            error "$output has no pin $supply on M9"
        }
    }
}

# parasitics
if {$view eq "spef"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output
}

# a mode's constraints on the extracted top, clocks propagated
if {$view in {lib sdc}} {
    read_spef $::env(PARASITICS)
    read_sdc constraints/calypso_kvc.$::env(MODE).sdc
    set_propagated_clock [all_clocks]
}

# timing model, read back to see that every port is a pin of it
if {$view eq "lib"} {
    set library [file rootname [file tail $output]]
    write_timing_model -library_name $library $output

    read_liberty $output
    set model [lindex [get_lib_cells $library/$level] 0]
    set missing {}
    foreach port [get_ports *] {
        if {[$model find_liberty_port [get_full_name $port]] eq "NULL"} {
            lappend missing [get_full_name $port]
        }
    }
    if {[llength $missing]} {
        error "$output lacks [llength $missing] port(s): [lrange $missing 0 9]"
    }
    puts "$library: [llength [get_ports *]] ports, all in the model"
}

if {$view eq "sdc"} {
    write_sdc -no_timestamp $output
}

# A written SDC, read on the netlist, must write out the same again; a name it can't find would drop a line.
if {$view eq "sdc_check"} {
    set again [file rootname $output].again.sdc
    write_sdc -no_timestamp $again
    set lines {}
    foreach name [list $output $again] {
        set file [open $name]
        lappend lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*(#|$)}]
        close $file
    }
    if {[lindex $lines 0] ne [lindex $lines 1]} {
        error "$output does not read back the same on the netlist: see $again"
    }
    file delete $again
    puts "$output: [llength [lindex $lines 0]] lines read back the same"
}

# Power intent on the final netlist. kv_iso_n keeps no net of its own there, so the UPF names the net of the
# register behind it (clamp_open). Its QN is high while the clamps are closed, which turns the sense round.
if {$view eq "upf"} {
    set file [open $::env(UPF_SOURCE)]
    set text [read $file]
    close $file

    set register [get_cells u_seq.clamp_open*]
    set pin [get_pins -of_objects $register -filter "direction == output"]
    if {[llength $register] != 1 || [llength $pin] != 1} {
        error "found [llength $register] clamp_open registers with [llength $pin] outputs, not one"
    }
    set signal [get_full_name [get_nets -of_objects $pin]]
    set sense [expr {[get_property $pin lib_pin_name] eq "QN" ? "high" : "low"}]
    set rtl_signal "-isolation_signal u_seq/kv_iso_n -isolation_sense low"
    if {[string first $rtl_signal $text] < 0} {
        error "$::env(UPF_SOURCE) no longer holds \"$rtl_signal\""
    }

    set file [open $output w]
    puts $file "# Written by make handoff from $::env(UPF_SOURCE) for the final netlist: the clamp enable is net"
    puts $file "# $signal, at [get_full_name $pin] ([get_property $register ref_name]), active $sense."
    puts -nonewline $file [string map [list $rtl_signal "-isolation_signal $signal -isolation_sense $sense"] $text]
    close $file
}

# Each instance and logic net that the UPF names must be in the netlist, each supply port a supply pin of the
# LEF, and each supply net one that the UPF creates. The UPF runs in an interpreter of its own, in which each
# command looks up its names, and a command not listed here fails.
if {$view eq "upf_check"} {
    set block [ord::get_db_block]
    set file [open $::env(LEF_FILE)]
    set supply_pins {}
    foreach {match pin} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (?:POWER|GROUND) ;} [read $file]] {
        lappend supply_pins $pin
    }
    close $file

    set missing {}
    set supply_nets {}
    set checked 0
    proc upf_names {command name args} {
        global block supply_pins missing supply_nets checked
        set options {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set value [lindex $args [expr {$index + 1}]]
            if {$index + 1 < [llength $args] && ![string match -* $value]} {
                dict set options [lindex $args $index] $value
                incr index
            }
        }
        switch -- $command {
            create_power_domain {
                if {[dict exists $options -elements]} {
                    foreach element [dict get $options -elements] {
                        incr checked
                        if {[$block findInst $element] eq "NULL"} {
                            lappend missing "instance $element of $name"
                        }
                    }
                }
            }
            create_supply_port {
                incr checked
                if {$name ni $supply_pins} {
                    lappend missing "supply pin $name"
                }
            }
            create_supply_net {
                lappend supply_nets $name
            }
            connect_supply_net {
                foreach port [dict get $options -ports] {
                    incr checked
                    if {$port ni $supply_pins} {
                        lappend missing "supply pin $port of $name"
                    }
                }
            }
            set_domain_supply_net {
                foreach supply {-primary_power_net -primary_ground_net} {
                    incr checked
                    if {[dict get $options $supply] ni $supply_nets} {
                        lappend missing "supply net [dict get $options $supply] of $name"
                    }
                }
            }
            set_isolation {
                set signal [dict get $options -isolation_signal]
                incr checked
                if {[$block findNet $signal] eq "NULL" && [$block findBTerm $signal] eq "NULL"} {
                    lappend missing "isolation signal $signal of $name"
                }
                foreach supply {-isolation_power_net -isolation_ground_net} {
                    incr checked
                    if {[dict get $options $supply] ni $supply_nets} {
                        lappend missing "supply net [dict get $options $supply] of $name"
                    }
                }
            }
        }
    }
    set upf [interp create -safe]
    foreach command {upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
                     set_domain_supply_net add_port_state create_pst add_pst_state set_isolation set_level_shifter} {
        interp alias $upf $command {} upf_names $command
    }
    set file [open $::env(UPF_FILE)]
    interp eval $upf [read $file]
    close $file

    if {[llength $missing]} {
        error "$::env(UPF_FILE) names [llength $missing] object(s) that the netlist or LEF lacks: [join $missing {, }]"
    }
    puts "$::env(UPF_FILE): $checked names found in the netlist and LEF"
}
