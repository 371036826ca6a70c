# Before the tree: SRAM clock pins off the clk_core net

# The tree builder would balance the SRAM clock pins (nine in the base,
# five in the four-bank derivative) with the
# registers. We want them about 0.3 ns ahead of their capture registers, so
# they leave the net here and join an earlier point of the built tree in
# flow/clock/sram_clock.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off their clock net"
if {[llength $::sram_clock_pins] != $::env(BANK_COUNT) + 1} {
    error "pre_cts: expected [expr {$::env(BANK_COUNT) + 1}] SRAM clock pins, found [llength $::sram_clock_pins]"
}

# The root and the regions' buffers from the floorplan
source flow/clock/clock_top.tcl
