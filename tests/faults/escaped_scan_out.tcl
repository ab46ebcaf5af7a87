# deliberate test bug: the top's port scan_out[38] renamed to the escaped scalar \scan_out[38] , as a netlist
# written with its buses split into bits would give it
source flow/setup.tcl

set port [[ord::get_db_block] findBTerm {scan_out[38]}]
if {$port eq "NULL"} { error "no port scan_out\[38\]" }
$port rename {scan_out\[38\]}
puts "port renamed [$port getName]"
write_db $::env(OUTPUT)
