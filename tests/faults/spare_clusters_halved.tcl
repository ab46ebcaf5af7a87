# deliberate test bug: every odd-numbered spare cluster of kv_core left out, as a lattice drawn at twice its pitch
# would place them
source flow/setup.tcl

set removed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[a-z]+_(\d+)_} [$inst getName] -> number] && $number % 2} {
        lappend removed $inst
    }
}
if {![llength $removed]} { error "no spare cells to remove" }
# the spares and their tie nets are dont_touch, which bars their removal
foreach inst $removed {
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
}
puts "[llength $removed] spare cells removed"
write_db $::env(OUTPUT)
