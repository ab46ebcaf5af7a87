# Faults planted by sign-off: each surviving mutant of the top, with the unit test that catches it

# the page-end flag on every beat of a vector at token 15, which the packer reads on beat 31 only
[[fault]]
name = "mutant_close_flag"
patch = "tests/faults/mutant_close_flag.patch"
command = "make check-unit-ingress"
says = "page-end flag"

# the partition's clock gate enabled in OFF, where the partition is held in reset anyway
[[fault]]
name = "mutant_kv_clock"
patch = "tests/faults/mutant_kv_clock.patch"
command = "make check-unit-kv-clock"
says = "partition clock running in OFF"

# compression never busy, which kv_idle also learns from the stage pages in use
[[fault]]
name = "mutant_compress_busy"
patch = "tests/faults/mutant_compress_busy.patch"
command = "make check-unit-compress"
says = "busy 0 with"

# egress idle with a page queued, which kv_idle also learns from the stage pages in use
[[fault]]
name = "mutant_egress_queue"
patch = "tests/faults/mutant_egress_queue.patch"
command = "make check-unit-egress"
says = "idle high with a page in flight"

# the bridge's abort pulse moved from an access still waiting to one answered as req falls; paging takes a dropped
# request as an abort, so only the bridge's own bench sees it
[[fault]]
name = "mutant_apb_abort"
patch = "tests/faults/mutant_apb_abort.patch"
command = "make check-unit-control"
says = "tbl_req dropped without tbl_abort"

# STATUS.REFUSED cleared by a write of the other bits; a refusal and a clearing write never meet on the register
# bus, so only the register block's unit test tells them apart
[[fault]]
name = "mutant_refused_clear"
patch = "tests/faults/mutant_refused_clear.patch"
command = "make check-unit-refused"
says = "cleared by writing the other bits"
