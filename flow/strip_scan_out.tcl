# a copy of a netlist without the scan outputs, which the layout drives and the RTL ties low
source flow/setup.tcl

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(NETLIST_OUT)
