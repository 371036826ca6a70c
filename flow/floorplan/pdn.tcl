# Power grid: block pins on TopMetal1, Metal5 straps over the SRAMs

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps
#
# The chip feeds every strap wherever its TopMetal2 crosses, so the drop
# along rails and straps is small at any usual pitch. Routing sets the
# pitch instead: each via stack from a rail to a strap closes tracks on
# Metal2 and Metal4. Vias of two cuts (0.7 um wide) close about two tracks
# fewer on each layer than vias across the strap's full width (five cuts),
# which gives the global router 3% more vertical capacity, and still carry
# a rail's current with a wide margin. TopMetal2 belongs to the chip and
# stays empty, so the kit's 5 um spacing for wide, long TopMetal2 lines
# (TM2.bR) has nothing to apply to here.
#
# Beside the SRAMs, and most at the inner corners of the bank columns,
# wires from the channels and from the rows under the columns turn north
# and south along the macro edges. With a strap 3 to 4 um from each inner
# edge, the gcells at the corners, which the bank edge already cuts, kept
# 8 to 12 vertical tracks against 21 elsewhere and held the last overflow
# of the global route. The straps are therefore set so that every inner
# vertical edge of the bank columns lies as far from a strap as the pitch
# allows. The grid SRAM's edges are left out: with them the best offset
# kept a strap 5 um inside the west column's inner edge, and the via
# stacks of the channel's rows there closed tracks at the channel mouth,
# which overflowed by 37 tracks more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
        set box [$inst getBBox]
        # edges on the core boundary have no wires beside them
        foreach edge [list [$box xMin] [$box xMax]] {
            if {$edge > [$core xMin] && $edge < [$core xMax]} {
                lappend macro_edges $edge
            }
        }
    }
}

set strap_pitch 75.6
set strap_spacing [expr {$strap_pitch / 2}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set best_offset 0
set best_clearance -1
for {set step 0} {$step * $site_width < $strap_spacing * $dbu} {incr step} {
    set offset [expr {$step * $site_width / double($dbu)}]
    set clearance inf
    foreach edge $macro_edges {
        set phase [expr {fmod(($edge - [$core xMin]) / double($dbu) - $offset, $strap_spacing)}]
        set clearance [expr {min($clearance, $phase, $strap_spacing - $phase)}]
    }
    if {$clearance > $best_clearance} {
        set best_offset $offset
        set best_clearance $clearance
    }
}
puts [format "pdn: TopMetal1 straps at offset %.2f um, at least %.2f um from every SRAM edge" \
    $best_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $strap_pitch -offset $best_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM straps
#
# A VDD and a VSS strap, 2 um wide and 2 um apart, every 30 um, the first
# 12 um above the macro's lower edge. The VDD pins of the periphery run
# only along the 38.8 um next to the pin edge, so a 30 um pitch puts a VDD
# strap over them in either orientation. Between the pairs, 23 um (over 50
# tracks) of Metal5 stay free for the buses that cross the bank columns.
#
# No strap comes within 10 um of a pin edge. The bank covers part of the
# global router's gcell row along its pin edge and blocks Metal1 and
# Metal3 there. With a strap pair 1 to 4 um from the edge, Metal5 in that
# row was short as well, and the row, where the wires from the SRAM pins
# run to the channel mouth, held the last overflow of the global route.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 13.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
