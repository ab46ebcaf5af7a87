Top placement: the KV clock gate
================================

After the memory rows were settled, the KV clock gate (``u_kv_cg.u_icg``) was found at x = 107 um in the band,
pulled there by its enable from the sequencer, while kv_core's clock pin is at x = 40.8 um and the ``clk`` port
at x = 30 um. The gated clock would have run some 130 um along the band and back, on a net that the tree
builder cannot balance against the top's own branches.

The floorplan now places the gate by query (the driver of kv_core's ``clk`` pin) in the band's top row
directly under that pin, and fixes it there before the taps; the enable's longer path has the slack for it.
The floorplan check holds it within 5 um of the pin.

======================================= ========== ===========
figure                                  before     after
======================================= ========== ===========
gate to kv_core's clock pin (um)        about 75   1.4
WNS, TNS at SS, ideal clock (ps)        0, 0       0, 0
hold before any tree (ps)               -8.3       -9.1
global route check, overflow            14         7
======================================= ========== ===========

The clock tree itself has not been built, so its latency and skew are unchecked.
