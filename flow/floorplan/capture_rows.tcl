# Capture rows along each bank pin edge, from the netlist
#
# A bank's capture registers (its held sets, u_bankrd_P.g_side[S].*) and
# their clock gates take the rows along its pin edge (in the base, side S
# of pair P is bank u_bankrd_P.u_sram_S; in the four-bank derivative both
# sides are the one bank u_bankrd_P.u_sram, four sets a lane), less the channel's
# outer 60 um, at half their area: the sets' selects and the tree's leaf
# buffers join those rows after the placement regions go. Registers count
# at the area of the scan flop that replaces them after the floorplan. One
# lane holds 128 registers a bank, which take 6 rows (43% dense in release
# 1.5's regions); two lanes 256, which take 12. At least 4 rows, as up to
# release 1.4.
proc capture_rows_needed {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set scan_master [$db findMaster sg13g2_sdfrbpq_1]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight]}]
    set bank_master [$db findMaster $::env(BANK_MASTER)]
    set stage_end [expr {$::env(SAMPLE_PINS) eq "channels" ? 60 * $dbu : 0}]
    set usable_width [expr {[$bank_master getWidth] - $stage_end}]
    set areas [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(u_bankrd_[0-9]+)[.]g_side\[([0-9])\][.]} $name -> pair side]} {
            continue
        }
        set bank [expr {[$block findInst $pair.u_sram.u_macro] eq "NULL" ? "$pair.$side" : $pair}]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master findMTerm Q] ne "NULL"} {
            set area $scan_area
        } else {
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
        }
        dict set areas $bank [expr {([dict exists $areas $bank] ? [dict get $areas $bank] : 0) + $area}]
    }
    if {[dict size $areas] != $::env(BANK_COUNT)} {
        error "capture_rows: capture registers of [dict size $areas] banks found, not $::env(BANK_COUNT)"
    }
    set largest [tcl::mathfunc::max {*}[dict values $areas]]
    set rows [expr {int(ceil($largest / (0.5 * $usable_width * $row_height))) - 1}]
    return [expr {max(4, $rows)}]
}
