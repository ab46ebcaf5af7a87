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
        $scan_in disconnect
        $scan_in connect $data
        incr tied
    }
    puts "scan inputs tied to D: $tied"
}
write_verilog $::env(NETLIST_OUT)
