# The functional clk_core period of the grade, read by both modes: sign-off's
# mode vars and the flow's make variable both set CLK_CORE_PERIOD (8.333 ns
# for the 120 MHz grade, 7.142 ns for the 140 MHz grade). A missing or
# unreadable value stops the read.
if {![info exists ::env(CLK_CORE_PERIOD)]} {
    error "habu_sdu constraints: CLK_CORE_PERIOD is not set (the functional clk_core period in ns)"
}
set func_core_period $::env(CLK_CORE_PERIOD)
if {![string is double -strict $func_core_period] || $func_core_period <= 0.0} {
    error "habu_sdu constraints: CLK_CORE_PERIOD '$func_core_period' is not a period in ns"
}
