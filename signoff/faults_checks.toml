# Faults planted by sign-off: a bad input for each check of ours, with the check that must fail on it
