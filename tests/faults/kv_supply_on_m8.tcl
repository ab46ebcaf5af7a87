# deliberate test bug: the top's VDD_KV pins on M8 instead of M9, as a grid that stops one layer short leaves them
source flow/setup.tcl

set m8 [[ord::get_db_tech] findLayer M8]
set moved 0
foreach pin [[[ord::get_db_block] findBTerm VDD_KV] getBPins] {
    foreach box [$pin getBoxes] {
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbBox_destroy $box
        incr moved
    }
}
if {$moved == 0} { error "VDD_KV has no pin shapes to move" }
puts "VDD_KV: $moved pin shapes moved to M8"
write_db $::env(OUTPUT)
