# deliberate test bug: kv_core's hold buffers renamed repair_N, as another repair step names its buffers, so that
# the report finds none of its own
source flow/setup.tcl

set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        $inst rename repair_[incr renamed]
    }
}
if {$renamed == 0} { error "no hold buffers to rename" }
puts "$renamed hold buffers renamed"
write_db $::env(OUTPUT)
