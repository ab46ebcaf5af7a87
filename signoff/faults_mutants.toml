# Faults planted by sign-off: each surviving mutant of the top, with the unit test that catches it
