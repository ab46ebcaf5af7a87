# A buffer between each switching port and the logic behind it: for an input it drives all the loads, for an
# output it drives the port alone.
proc buffer_ports_left {master} {
    set block [ord::get_db_block]
    set core [ord::get_db_core]
    set inset [ord::microns_to_dbu 1.0]
    set count 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {SIGNAL CLOCK}} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue

        # constant outputs, and ports that meet only buffers and inverters, stay as they are
        set terms [$net getITerms]
        set driver ""
        set logic 0
        foreach term $terms {
            set cell [[[$term getInst] getMaster] getName]
            if {[$term isOutputSignal]} { set driver $cell }
            if {![regexp {^(BUF|INV|HB)} $cell]} { incr logic }
        }
        if {[string match TIE* $driver] || !$logic} continue

        # The net at the port keeps the port's name: netlists written from the DEF take a net of that name for
        # the port, and another net of that name would be read as a second driver.
        set buffer [odb::dbInst_create $block $master port_buffer_$count]
        if {[$port getIoType] eq "INPUT"} {
            set inner [odb::dbNet_create $block port_net_$count]
            foreach term $terms {
                $term disconnect
                $term connect $inner
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            set name [$net getName]
            $net rename port_net_$count
            set inner [odb::dbNet_create $block $name]
            $port disconnect
            $port connect $inner
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }

        # next to the port, inside the rows
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr count
    }
    global_connect

    # Repair would otherwise take the new buffers out again as redundant.
    if {$count} {
        set_dont_touch [get_cells port_buffer_*]
    }
    puts "port buffers: $count added"
}
