# a copy of a netlist without the scan outputs, which the layout drives and the RTL ties low
source flow/setup.tcl

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

# With SCAN_IN_FROM_D set, every scan flop's SI takes the net on its own D, so that the pulse rule of the
# equivalence check does not read the chain through the flop's scan mux, whose select scan_en holds low.
if {[info exists ::env(SCAN_IN_FROM_D)] && $::env(SCAN_IN_FROM_D) ne ""} {
    set tied 0
    foreach inst [[ord::get_db_block] getInsts] {
        set scan_in [$inst findITerm SI]
        if {$scan_in eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set data [[$inst findITerm D] getNet]
        # an idle spare flop has SI and D on its cluster's tie net already
        if {[$scan_in getNet] eq $data} continue
        $scan_in disconnect
        $scan_in connect $data
        incr tied
    }
    puts "scan inputs tied to D: $tied"

    # The pulse rule also rejects the spare clock gates, whose enable is tied. The spares drive nothing, so this
    # copy leaves every idle spare out, with its tie nets.
    set removed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 0 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![string match spare_* [[$term getNet] getName]]} {
                error "[$inst getName] drives [[$term getNet] getName]: not an idle spare"
            }
        }
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]] && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "idle spares left out: $removed"
}
write_verilog $::env(NETLIST_OUT)
