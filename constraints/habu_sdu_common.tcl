# Both modes; the mode file sources habu_sdu_period.tcl (func_core_period)
# and sets core_period and cfg_period first

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg, rising edges aligned with clk_core
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2.0}]] [get_ports clk_cfg]

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_cfg is divided outside the block and may reach its pin up to 0.3 ns
# before or after clk_core. That offset is common to every path inside
# clk_cfg, so we add it to the uncertainty between the two clocks only: a
# source latency range would also charge paths inside clk_cfg 0.6 ns of hold,
# because the timer gives source latency no common-path credit.
set_clock_uncertainty -setup 0.55 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.55 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports smp_out*]

# rst_n asserts asynchronously and reaches only the first stages of the two
# reset synchronizers (and every reset pin through the test bypass), so it
# has no clock. Its wire is bounded by one functional clk_core period
# instead, in both modes.
set_max_delay $func_core_period -ignore_clock_latency -from [get_ports rst_n]

# Hold on rst_n: its assertion is asynchronous and its release is
# synchronized by the two-flop stages, so no hold relation exists at the pin.
set_false_path -hold -from [get_ports rst_n]
