# each flop to its scan twin, SE on scan_en and SI open until the chains are stitched
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]

    # the twin has two more pins, so the flop is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
