# SRAM clocks from an earlier point of the tree, clk_cfg balanced to clk_core
# (clk_core's branches are balanced again on the routed layout, in
# flow/route/post_detail_route.tcl)
top_split_level3_drivers
top_nearest_sibling_drivers
source flow/clock/sram_clock.tcl
source flow/clock/balance_cfg.tcl

# Input buffers at the pins: every input that switches needs a buffer at
# its pin. Placement buffers the ports, and scan stitching its scan_in
# ports, but repair can put an inverter there instead (seen on smp_in).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set first_master [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* $first_master]} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location $location \
        -buffer_name input_buffer -net_name input_buffered]
    puts "post_cts: buffer on input [$bterm getName]"
}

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
