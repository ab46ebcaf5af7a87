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
