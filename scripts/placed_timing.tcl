# Setup timing of a placed design at the slow corner with the planned SRAM
# clock lead: the functional SDC (uncertainty and the 5% derates), the
# flow's wire estimate from placement (flow/layer_rc.tcl), ideal clocks,
# and the SRAM clock pins given SRAM_CLOCK_LEAD ns less latency than the
# registers, the lead that the clock tree stage builds
# (flow/clock/sram_clock.tcl). Prints the worst slack and total negative
# slack, the worst read path of each SRAM (from its clock pin through its
# read data), and the worst paths of the rest.
#
# Environment: DESIGN_FILE (a placed .odb), CLK_CORE_PERIOD, SRAM_CLOCK_LEAD
# (ns, 0 or more), SRAM_MASTERS; PATHS (worst paths to list, default 10).
foreach name {DESIGN_FILE CLK_CORE_PERIOD SRAM_CLOCK_LEAD SRAM_MASTERS} {
    if {![info exists ::env($name)]} {
        error "placed_timing: $name is not set"
    }
}
set lead $::env(SRAM_CLOCK_LEAD)
if {![string is double -strict $lead] || $lead < 0} {
    error "placed_timing: SRAM_CLOCK_LEAD '$lead' is not a number of ns of 0 or more"
}
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SRAM_MASTERS) {
    read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DESIGN_FILE)
set ::env(CORNERS) slow
source flow/layer_rc.tcl
estimate_parasitics -placement
read_sdc constraints/habu_sdu_func.sdc

# The SRAM clock pins, each clocked SRAM_CLOCK_LEAD ns early
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] == 0} {
    error "placed_timing: no SRAM in $::env(DESIGN_FILE)"
}
foreach name [lsort -dictionary $srams] {
    set_clock_latency [expr {-$lead}] [get_pins $name/A_CLK]
}
puts [format "placed_timing: %d SRAM clock pins %.3f ns early, clk_core period %s ns" [llength $srams] $lead \
    $::env(CLK_CORE_PERIOD)]

report_worst_slack -max -digits 3
report_tns -digits 3

# Worst read path of each SRAM: through any of its data outputs
foreach name [lsort -dictionary $srams] {
    set outputs [get_pins $name/A_DOUT*]
    if {![llength $outputs]} {
        error "placed_timing: $name has no A_DOUT pins"
    }
    set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        error "placed_timing: no timed read path from $name"
    }
    set path_end [lindex $ends 0]
    puts [format "placed_timing: read %-32s slack %7.3f ns to %s" $name [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end pin]]]
}

# Worst paths of the design
foreach path_end [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1] {
    set start [get_full_name [[lindex [$path_end points] 0] pin]]
    puts [format "placed_timing: path slack %7.3f ns %s -> %s" [expr {[$path_end slack] * 1e9}] $start \
        [get_full_name [$path_end pin]]]
}
