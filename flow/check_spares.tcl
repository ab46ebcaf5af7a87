# Spare clusters of one level's database: every register within reach of a cluster, each cluster whole and idle
source flow/setup.tcl

set limit_um 25.0
# a cluster's cells within this span (x plus y between the outermost cell centres)
set spread_limit_um 10.0
set supply $::env(SPARE_SUPPLY)
set output $::env(OUTPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the mix that every cluster must hold, kind and count
set mix {tielo 1 tiehi 1 inv1 2 inv2 1 nand2 2 nor2 2 nand3 1 and2 1 or2 1 aoi22 1 oai22 1 ao22 2 xor2 1 buf2 1
    buf4 1 sdff 2 icg 1}

# Spares that a metal-only change has used, with their new function (cell,cluster,master,function); without
# the list every spare must be idle.
set listed [dict create]
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set file [open $::env(USED_SPARES)]
    gets $file
    while {[gets $file line] >= 0} {
        if {![regexp {^([^,]+),([^,]+),([^,]+),"?([^"]*)"?$} $line -> cell cluster master function]} {
            error "spares: cannot read the line '$line' of $::env(USED_SPARES)"
        }
        dict set listed $cell $function
    }
    close $file
}

set failures {}
proc fail {text} {
    lappend ::failures $text
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# clusters by name, and the registers
set clusters [dict create]
set registers {}
set instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [$inst getName]
    if {[regexp {^spare_([a-z]+)_(\d+)_([a-z0-9]+?)(?:_(\d+))?$} $name -> unit number kind]} {
        dict lappend clusters "spare_${unit}_$number" [list $kind $inst]
    } elseif {[string match SDF* $master_name]} {
        lappend registers $inst
    }
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master_name] && ![$master isBlock]} {
        incr instances
    }
}
if {![dict size $clusters]} {
    fail "no spare cluster in the database"
}
if {![llength $registers]} {
    fail "no register in the database"
}

# a spare whose pins reach anything but its cluster's ties
proc spare_used {inst cluster} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 1 }
        } elseif {[$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
            return 1
        }
    }
    return 0
}

# a used spare is checked like any other cell: listed with its function, dont_touch cleared, every input driven,
# its output loaded, on the supply, and a flop clocked by a clock net and scanned
proc check_used {inst cluster kind} {
    set name [$inst getName]
    if {![dict exists $::listed $name]} {
        fail "$cluster: $name is used but not listed with a function"
        set function "?"
    } else {
        set function [dict get $::listed $name]
    }
    if {[$inst isDoNotTouch]} {
        fail "$cluster: used $name is still dont_touch"
    }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        set net [$term getNet]
        set pin [$mterm getName]
        if {[$mterm getSigType] eq "POWER"} {
            if {$net eq "NULL" || [$net getName] ne $::supply} {
                fail "$cluster: used $name is not powered from $::supply"
            }
            continue
        }
        if {[$mterm getSigType] eq "GROUND"} continue
        if {$net eq "NULL"} {
            fail "$cluster: used $name/$pin is open"
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                fail "$cluster: used $name/$pin drives nothing"
            }
            continue
        }
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driven 1 }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { set driven 1 }
        }
        if {!$driven} {
            fail "$cluster: used $name/$pin is on [$net getName], which nothing drives"
        }
        if {$kind eq "sdff" && $pin eq "CLK" && [$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            fail "$cluster: used flop $name is clocked from [$net getName], not a clock net"
        }
        if {$kind eq "sdff" && $pin in {SE SI} && [$net getName] in [list ${cluster}_lo ${cluster}_hi]} {
            fail "$cluster: used flop $name has $pin tied, outside the scan chains"
        }
    }
    lappend ::used_rows [format "%s,%s,%s,%s,\"%s\"" $name $cluster $kind [[$inst getMaster] getName] $function]
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend ::registers $inst
    }
}

set used_rows {}

# each cluster: its mix, ties of its own, outputs open, gates held, supply, place
set places [dict create]
set spare_count 0
set cell_rows {}
set rows {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
    set members [dict get $clusters $cluster]
    incr spare_count [llength $members]
    set counts [dict create]
    set xs {}
    set ys {}
    set cluster_used 0
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        lassign [centre $inst] x y
        lappend cell_rows [format "%s,%s,%s,%s,%.2f,%.2f" [$inst getName] $cluster $kind [[$inst getMaster] getName] $x $y]
        lappend xs $x
        lappend ys $y
        if {$kind ni {tielo tiehi} && [spare_used $inst $cluster]} {
            set cluster_used 1
            check_used $inst $cluster $kind
            continue
        }
        if {[dict exists $listed [$inst getName]]} {
            fail "$cluster: [$inst getName] is listed as used but is idle"
        }
        set master_name [[$inst getMaster] getName]
        if {![string match SDF* $master_name] && ![$inst isDoNotTouch]} {
            fail "$cluster: [$inst getName] is not dont_touch"
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            set net [$term getNet]
            set pin [$mterm getName]
            if {[$mterm getSigType] eq "POWER"} {
                if {$net eq "NULL" || [$net getName] ne $supply} {
                    fail "$cluster: [$inst getName] is powered from [expr {$net eq "NULL" ? "nothing" : [$net getName]}], not $supply"
                }
                continue
            }
            if {[$mterm getSigType] eq "GROUND"} continue
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind in {tielo tiehi}} {
                    set expected [expr {$kind eq "tielo" ? "${cluster}_lo" : "${cluster}_hi"}]
                    if {$net eq "NULL" || [$net getName] ne $expected} {
                        fail "$cluster: [$inst getName] does not drive $expected"
                    }
                } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    fail "$cluster: [$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {$net eq "NULL" || [$net getName] ni [list "${cluster}_lo" "${cluster}_hi"]} {
                fail "$cluster: [$inst getName]/$pin is not tied by its cluster"
            }
        }
    }
    foreach {kind count} $mix {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have != $count} {
            fail "$cluster: $have cells of kind $kind, expected $count"
        }
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > $spread_limit_um} {
        fail [format "%s: cells spread over %.1f um" $cluster $spread]
    }
    if {!$cluster_used} {
        dict set places $cluster [list $cx $cy]
    }
    lappend rows [list $cluster $cx $cy $spread [llength $members] "${cluster}_lo ${cluster}_hi"]
}

dict for {name function} $listed {
    if {[lsearch -glob $used_rows "$name,*"] < 0} {
        fail "$name is listed as used but was not found in use"
    }
}

# the wholly idle cluster nearest to each register
set worst_distance -1
set worst_register ""
set worst_cluster ""
set beyond 0
foreach inst $registers {
    lassign [centre $inst] x y
    set best 1e9
    set best_cluster ""
    dict for {cluster place} $places {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance < $best} {
            set best $distance
            set best_cluster $cluster
        }
    }
    if {$best > $limit_um} { incr beyond }
    if {$best > $worst_distance} {
        set worst_distance $best
        set worst_register [$inst getName]
        set worst_cluster $best_cluster
    }
}
if {$beyond} {
    fail "$beyond registers further than $limit_um um from a cluster"
}

# the list of clusters
set file [open $output w]
puts $file "cluster,x_um,y_um,spread_um,cells,tie_nets"
foreach row $rows {
    lassign $row cluster cx cy spread cells ties
    puts $file [format "%s,%.2f,%.2f,%.2f,%d,%s" $cluster $cx $cy $spread $cells $ties]
}
close $file
set file [open [file rootname $output]_cells.csv w]
puts $file "cell,cluster,kind,master,x_um,y_um"
puts $file [join $cell_rows "\n"]
close $file

if {[llength $used_rows]} {
    set file [open [file rootname $output]_used.csv w]
    puts $file "cell,cluster,kind,master,function"
    puts $file [join $used_rows "\n"]
    close $file
    foreach row $used_rows {
        puts "spares: used $row"
    }
}

set share [expr {$instances ? 100.0 * $spare_count / $instances : 0}]
puts [format "spares %s: %d clusters (%d wholly idle), %d cells (%d used), %.2f%% of %d placed instances; worst register %s, %.1f um from %s" \
    [$block getName] [dict size $clusters] [dict size $places] $spare_count [llength $used_rows] $share $instances \
    $worst_register $worst_distance $worst_cluster]
foreach text [lrange $failures 0 9] {
    puts "spares: $text"
}
if {[llength $failures]} {
    puts "check-spares [$block getName]: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check-spares [$block getName]: PASS"
