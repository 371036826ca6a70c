# SRAM clocks from an earlier point of the tree, clk_cfg balanced to clk_core
source flow/clock/sram_clock.tcl
source flow/clock/balance_cfg.tcl

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again before the first repair after clock tree synthesis.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Slack after the repair, by corner
foreach corner {slow fast} {
    puts "post_cts: $corner setup [format %.3f [worst_slack -max -corner $corner]] ns,\
        hold [format %.3f [worst_slack -min -corner $corner]] ns"
}
