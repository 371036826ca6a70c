# Failing setup endpoints of a routed layout at the slow corner, one line a
# endpoint, for scripts/endpoint_classes.py: slack, startpoint, endpoint,
# launch clock arrival at the startpoint register (empty for a port), capture
# clock arrival at the endpoint register (empty for a port), and the timer's
# clock skew of the path, all in ns.
#
# Environment: DESIGN_FILE (.odb), SPEF_FILE (slow-corner parasitics of a
# routed layout, or "placement" for the flow's estimate from placement with
# flow/layer_rc.tcl's slow values), CLK_CORE_PERIOD (the grade's period, read
# by the functional SDC), OUT (TSV). Clocks are propagated when the layout
# has a tree (SPEF_FILE given) and ideal at placement.
foreach name {DESIGN_FILE SPEF_FILE CLK_CORE_PERIOD OUT} {
    if {![info exists ::env($name)]} {
        error "endpoint_slack: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MASTERS) {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DESIGN_FILE)
if {$::env(SPEF_FILE) eq "placement"} {
    set ::env(CORNERS) slow
    source flow/layer_rc.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
}
read_sdc constraints/habu_sdu_func.sdc
report_tns
report_worst_slack

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Latest clock arrival at the clock pin of the register that owns pin
proc clock_arrival {pin} {
    set inst [$pin instance]
    foreach candidate [get_pins -of_objects [get_cells [get_full_name $inst]]] {
        if {[get_property $candidate direction] eq "input" && [get_property $candidate is_register_clock]} {
            return [format %.4f [get_property $candidate arrival_max_rise]]
        }
    }
    error "endpoint_slack: no clock pin on [get_full_name $inst]"
}

set out [open $::env(OUT) w]
puts $out "slack\tstart\tend\tlaunch_clock\tcapture_clock\tclock_skew\tstart_clock\tend_clock"
set count 0
foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set points [$path_end points]
    set first [lindex $points 0]
    set start_pin [$first pin]
    set start [get_full_name $start_pin]
    set launch ""
    if {![$start_pin is_top_level_port]} {
        set launch [clock_arrival $start_pin]
    }
    set end_pin [$path_end pin]
    set capture ""
    if {![$end_pin is_top_level_port]} {
        set capture [clock_arrival $end_pin]
    }
    set start_clock [get_name [$path_end source_clk]]
    set end_clock [get_name [$path_end target_clk]]
    puts $out [join [list [ns [$path_end slack]] $start [get_full_name $end_pin] $launch $capture \
        [ns [$path_end clk_skew]] $start_clock $end_clock] \t]
    incr count
}
close $out
puts "endpoint_slack: $count failing endpoints written to $::env(OUT)"
