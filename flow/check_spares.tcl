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
    foreach member $members {
        lassign $member kind inst
        dict incr counts $kind
        lassign [centre $inst] x y
        lappend cell_rows [format "%s,%s,%s,%s,%.2f,%.2f" [$inst getName] $cluster $kind [[$inst getMaster] getName] $x $y]
        lappend xs $x
        lappend ys $y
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
    dict set places $cluster [list $cx $cy]
    lappend rows [list $cluster $cx $cy $spread [llength $members] "${cluster}_lo ${cluster}_hi"]
}

# the cluster nearest to each register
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

set share [expr {$instances ? 100.0 * $spare_count / $instances : 0}]
puts [format "spares %s: %d clusters, %d cells, %.2f%% of %d placed instances; worst register %s, %.1f um from %s" \
    [$block getName] [dict size $clusters] $spare_count $share $instances $worst_register $worst_distance $worst_cluster]
foreach text [lrange $failures 0 9] {
    puts "spares: $text"
}
if {[llength $failures]} {
    puts "check-spares [$block getName]: FAIL ([llength $failures] findings)"
    exit 1
}
puts "check-spares [$block getName]: PASS"
