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
# pitch instead: each via stack from a rail to a strap closes the strap's
# width on Metal2 and Metal4, and 2.2 um straps every 37.8 um close about
# 6% of their tracks. TopMetal2 belongs to the chip and stays empty, so the
# kit's 5 um spacing for wide, long TopMetal2 lines (TM2.bR) has nothing to
# apply to here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps
#
# A VDD and a VSS strap, 2 um wide and 2 um apart, every 30 um from the
# macro's lower edge. The VDD pins of the periphery run only along the
# 38.8 um next to the pin edge, so a 30 um pitch puts a VDD strap over them
# in either orientation. Between the pairs, 23 um (over 50 tracks) of
# Metal5 stay free for the buses that cross the bank columns.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
