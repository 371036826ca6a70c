# Functional mode: clk_core at the grade's period (CLK_CORE_PERIOD: 8.333 ns
# at 120 MHz, 7.142 ns at 140 MHz), clk_cfg at twice that, edges aligned
source constraints/habu_sdu_period.tcl
set core_period $func_core_period
set cfg_period [expr {2.0 * $func_core_period}]
source constraints/habu_sdu_common.tcl

# Test ports in functional mode. The flow leaves them free (FLOW_TEST_PORTS_FREE),
# so that its repair also sees the scan shift paths and the reset bypass.
if {![info exists ::env(FLOW_TEST_PORTS_FREE)] || !$::env(FLOW_TEST_PORTS_FREE)} {
    # Functional mode: scan multiplexers select functional data, clock gates
    # follow their enables
    set_case_analysis 0 [get_ports scan_en]

    # Functional mode: registers reset through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Flow only: scan_en and test_mode change only in test, where the clock
    # is 40 ns, so their setup at the functional clock would build a needless
    # fast buffer tree. Hold stays timed, so that shift paths get hold repair.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Ray input, west
set ray_inputs [get_ports -filter "direction == input" ray_*]
set ray_outputs [get_ports -filter "direction == output" ray_*]
set_input_delay {*}$core_clock -max 3.3 $ray_inputs
set_input_delay {*}$core_clock -min 0.0 $ray_inputs
set_output_delay {*}$core_clock -max 3.3 $ray_outputs
set_output_delay {*}$core_clock -min 0.0 $ray_outputs

# Results, east
set result_inputs [get_ports -filter "direction == input" res_*]
set result_outputs [get_ports -filter "direction == output" res_*]
set_input_delay {*}$core_clock -max 3.75 $result_inputs
set_input_delay {*}$core_clock -min 0.0 $result_inputs
set_output_delay {*}$core_clock -max 3.75 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# Sample pass-through, west to east
set_input_delay {*}$core_clock -max 4.2 [get_ports smp_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports smp_in*]
set_output_delay {*}$core_clock -max 4.2 [get_ports smp_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp_out*]

# AXI4-Lite, south, on clk_cfg
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$cfg_clock -max 8.3 $axi_inputs
set_input_delay {*}$cfg_clock -min 0.0 $axi_inputs
set_output_delay {*}$cfg_clock -max 8.3 $axi_outputs
set_output_delay {*}$cfg_clock -min 0.0 $axi_outputs

# Reset: asynchronous, no reference register. The delay counts into the
# set_max_delay bound of the common file.
set_input_delay -clock clk_core -max 4.2 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]

# Test ports: chains 0-6 on clk_core, chain 7 on clk_cfg
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.2 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max 4.2 $core_test_outputs
set_output_delay {*}$core_clock -min 0.0 $core_test_outputs
set_input_delay {*}$cfg_clock -max 4.2 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_clock -max 4.2 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[7]}]
