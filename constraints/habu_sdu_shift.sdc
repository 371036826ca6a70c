# Scan shift mode: both clocks at the tester's 25 MHz
# (the bound on rst_n stays the functional period's)
source constraints/habu_sdu_period.tcl
set core_period 40.0
set cfg_period 40.0
source constraints/habu_sdu_common.tcl

# scan_en is not held here: it is timed as a port on clk_core, from its
# 16 ns budget below against the 40 ns clock, to every scan flop's SCE pin
# and every clock gate's test enable. That covers the switch between shift
# and capture, which the tester makes with the clock held.

# Scan shift: the reset synchronizers are bypassed, so rst_n resets every
# register directly
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# Ports on clk_core: every interface but AXI4-Lite and chain 7
set core_inputs [get_ports -filter "direction == input" {ray_* res_* smp_in* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {ray_* res_* smp_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports on clk_cfg: AXI4-Lite and chain 7
set cfg_inputs [get_ports -filter "direction == input" {s_axil_* scan_in[7]}]
set cfg_outputs [get_ports -filter "direction == output" {s_axil_* scan_out[7]}]
set_input_delay {*}$cfg_clock -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# Reset: asynchronous, and in shift it reaches every register through the
# synchronizer bypass. The set_max_delay bound of the common file, which
# counts this delay in, holds it instead of the shift budget.
set_input_delay -clock clk_core -max 0.0 [get_ports rst_n]
set_input_delay -clock clk_core -min 0.0 [get_ports rst_n]
