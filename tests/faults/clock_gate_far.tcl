# deliberate test bug: the KV clock gate placed 20 um east of kv_core's clock pin, where the check allows 5 um
source flow/setup.tcl

set clock_term [[[ord::get_db_block] findInst u_core] findITerm clk]
set gate ""
foreach term [[$clock_term getNet] getITerms] {
    if {[$term isOutputSignal]} { set gate [$term getInst] }
}
if {$gate eq ""} { error "kv_core's clock pin has no driver" }
# The flow places the gate FIRM, which bars a move.
set status [$gate getPlacementStatus]
$gate setPlacementStatus PLACED
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + [ord::microns_to_dbu 20]}] $y
$gate setPlacementStatus $status
puts "[$gate getName] moved 20 um east"
write_db $::env(OUTPUT)
