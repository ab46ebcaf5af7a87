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

# The fifth survivor, the bridge's abort pulse moved from a waiting access to one answered as req falls, is not
# planted. The control unit test fails on it (tbl_req dropped without tbl_abort), but that test also fails on the
# clean tree, and at the block's ports the mutant cannot be told apart, since paging takes a dropped request as
# an abort and req stays low for far longer than a clk cycle after presetn.
