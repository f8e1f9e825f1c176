# Port budgets after the clock tree

# Read the constraints again now that the tree is built, so that at_mean_arrival
# counts each port budget from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PORPHYRY_SDC)

# Repair against those budgets
repair_timing_helper
detailed_placement
check_placement -verbose
