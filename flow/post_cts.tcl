# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before the first repair after clock tree synthesis.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
