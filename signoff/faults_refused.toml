# Faults planted by sign-off of release 1.3: a mutant of STATUS.REFUSED in the patched copy, with the unit test
# that catches it, and a bad input for each check of the ECO's own. A refusal and a clearing write never meet on the register bus, so the order of set and clear
# is left out.

# The patched copy lies under build/, which may be a link, so the mutant is applied from inside it.
[[fault]]
name = "mutant_refused_clear"
build = "patch -p1 -s -d build/eco/tree < tests/faults/mutant_refused_clear.patch"
command = "make -C build/eco/tree check-unit-refused"
says = "cleared by writing the other bits"

# The route diff on a spliced DEF in which one wire of a net that the ECO does not touch has moved
[[fault]]
name = "eco_route_diff_held_wire_moved"
build = "python3 tests/faults/held_wire_moved.py build/eco/calypso_kvc/9_refused_spliced.def"
command = "python3 scripts/route_diff.py build/calypso_kvc/8_eco.def build/eco/calypso_kvc/9_refused_spliced.def --nets build/eco/calypso_kvc/9_refused_nets.txt --layers M1,V1,M2,V2,M3,V3,M4 --report build/checks/route_diff_fault.csv"
says = "changed but is not the change's"
needs = ["build/calypso_kvc/8_eco.def", "build/eco/calypso_kvc/9_refused_spliced.def", "build/eco/calypso_kvc/9_refused_nets.txt"]

# The spare check with a used spare left out of the list of the ECO's spares
[[fault]]
name = "eco_spares_used_cell_unlisted"
build = "sed -i '/_sdff_1,/d' build/eco/calypso_kvc/9_refused_spares.csv"
command = "make -o build/eco/calypso_kvc/9_refused.odb -o build/eco/calypso_kvc/9_refused_spares.csv eco-check-spares"
says = "is used but not listed with a function"
needs = ["build/eco/calypso_kvc/9_refused.odb", "build/eco/calypso_kvc/9_refused_spares.csv"]
