# deliberate test bug: act_in[0] two tracks up the west edge, as a pin placer that is left to run would move it
source flow/setup.tcl

set pin [lindex [[[ord::get_db_block] findBTerm {act_in[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {$y0 + 288}] $x1 [expr {$y1 + 288}]
puts "act_in\[0\]: moved 0.288 um north"
write_db $::env(OUTPUT)
