# deliberate test bug: one of kv_core's standard cells placed 0.5 um east of a key page, inside its 2 um halo
source flow/setup.tcl
set block [ord::get_db_block]

set pages {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        lappend pages $inst
    } elseif {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master] && ![string match FILLER* $master]} {
        lappend cells $inst
    }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set page [lindex [lsort -command $by_name $pages] 0]
set cell [lindex [lsort -command $by_name $cells] 0]
set box [$page getBBox]
$cell setLocation [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}] [$box yMin]
puts "[$cell getName] moved next to [$page getName]"
write_db $::env(OUTPUT)
