# The functional constraints of one speed grade, written for the hand-off
# views: the finished layout is read, the functional SDC is read at the
# grade's clk_core period (CLK_CORE_PERIOD) with the clocks propagated, and
# the constraints are written out with the ports' and clocks' values
# resolved. set_driving_cell names no library, so that each corner reads
# the file. Environment: DESIGN_FILE (.odb), CLK_CORE_PERIOD, OUT.
foreach name {DESIGN_FILE CLK_CORE_PERIOD OUT} {
    if {![info exists ::env($name)]} {
        error "write_grade_sdc: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $::env(SRAM_MASTERS) {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DESIGN_FILE)
set ::clock_tree_built 1
read_sdc constraints/habu_sdu_func.sdc
set period [get_property [get_clocks clk_core] period]
if {abs($period - $::env(CLK_CORE_PERIOD)) > 1e-6} {
    error "write_grade_sdc: clk_core reads $period ns, not $::env(CLK_CORE_PERIOD) ns"
}
set raw $::env(OUT).raw
write_sdc $raw
set in [open $raw]
set out [open $::env(OUT) w]
puts $out "# habu_sdu functional constraints, clk_core at $::env(CLK_CORE_PERIOD) ns;"
puts $out "# written by scripts/write_grade_sdc.tcl from constraints/habu_sdu_func.sdc"
while {[gets $in line] >= 0} {
    regsub { -library [^ ]*} $line {} line
    puts $out $line
}
close $in
close $out
file delete $raw
puts "write_grade_sdc: $::env(OUT)"
