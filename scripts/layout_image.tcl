# Layout picture of a DEF for runs/ and the README (openroad, QT_QPA_PLATFORM=offscreen).
# Environment: DEF, PNG, optional RESOLUTION in um per pixel, and GRID=0 to leave out
# the power grid (in this session only), which otherwise hides the cells.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MASTERS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

if {[info exists ::env(GRID)] && !$::env(GRID)} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                odb::dbSWire_destroy $wire
            }
        }
    }
}

set resolution 1.5
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(PNG)
