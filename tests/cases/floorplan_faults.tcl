# Faults for scripts/check_floorplan.tcl and scripts/utilization.tcl, one by FAULT (CHECK_EDITS).
# Those ending in _1k are the four-bank derivative's, where the base's do not apply.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc banks {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
            lappend names [$inst getName]
        }
    }
    return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

proc release_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

proc grid_sram {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
            return $inst
        }
    }
    error "no grid SRAM"
}

proc first_scan_flop {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no scan flop matches $pattern"
}

switch $::env(FAULT) {
    macro_orientation {
        # B1 turned so that its pins face the gap
        set bank [lindex [banks] 1]
        $bank setPlacementStatus PLACED
        $bank setOrient R0
    }
    channel {
        # B0 lowered by 10 um into its channel
        set bank [lindex [banks] 0]
        set box [$bank getBBox]
        $bank setPlacementStatus PLACED
        $bank setLocation [$box xMin] [expr {[$box yMin] - 10 * $dbu}]
    }
    pin_side {
        # a ray input on the east edge
        set die [$block getDieArea]
        place_pin -pin_name {ray_data[0]} -layer Metal3 -location [list [expr {[$die xMax] / double($dbu) - 0.36}] 100.8] \
            -pin_size {0.72 0.2}
    }
    pin_layer {
        # a result pin on TopMetal1
        set die [$block getDieArea]
        place_pin -pin_name {res_data[0]} -layer TopMetal1 -location [list [expr {[$die xMax] / double($dbu) - 1.0}] 100.0] \
            -pin_size {2.0 1.64}
    }
    keepout {
        # a cell moved into the gap between the west bank pairs
        set upper [[lindex [banks] 1] getBBox]
        set inst [first_scan_flop *]
        $inst setLocation [expr {[$upper xMin] + 100 * $dbu}] [expr {[$upper yMin] - 7560}]
    }
    chain_break {
        # one flop's scan input taken off its chain
        set inst [first_scan_flop *u_lane*]
        [$inst findITerm SCD] disconnect
    }
    chain_inverted {
        # an inverter ahead of one flop's scan input
        set inst [first_scan_flop *u_lane*]
        set scd [$inst findITerm SCD]
        set net [$scd getNet]
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
        set inverted [odb::dbNet_create $block fault_inverted]
        $scd disconnect
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        $scd connect $inverted
    }
    chain_clock {
        # a clk_cfg flop moved onto clk_core
        set inst [first_scan_flop *u_axil*]
        set clock [[$block findBTerm clk_core] getNet]
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $clock
    }
    spare_cluster {
        # one spare cluster gone, and a gate of another without dont_touch.
        # The distribution trees' nets (scan_en, reset) are dont_touch and
        # would refuse the cells' removal, so they are released first.
        foreach inst [$block getInsts] {
            if {[string match spare_05_* [$inst getName]]} {
                release_nets $inst
                $inst setDoNotTouch 0
                $inst setPlacementStatus PLACED
                odb::dbInst_destroy $inst
            }
        }
        [$block findInst spare_06_nand2_0] setDoNotTouch 0
    }
    spare_share {
        # the spare cells of every odd-numbered cluster gone, which leaves
        # about half of the share; nets released as in spare_cluster
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && [scan $cluster %d] % 2 == 1} {
                release_nets $inst
                $inst setDoNotTouch 0
                $inst setPlacementStatus PLACED
                odb::dbInst_destroy $inst
            }
        }
    }
    signal_wire_high {
        # a signal net with a wire on TopMetal1, in place of its route where
        # the layout is routed
        set net [[$block findBTerm {res_data[0]}] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set layer [[[ord::get_db] getTech] findLayer TopMetal1]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint [expr {100 * $dbu}] [expr {100 * $dbu}]
        $encoder addPoint [expr {200 * $dbu}] [expr {100 * $dbu}]
        $encoder end
    }
    sram_supply {
        # the Metal4 to Metal5 vias of VDD over bank B0 removed
        set box [[lindex [banks] 0] getBBox]
        set net [$block findNet VDD]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
                    && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                    odb::dbSBox_destroy $sbox
                }
            }
        }
    }
    cells_removed {
        # every second standard cell gone, with the dont_touch nets released
        # as in spare_cluster
        set index 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [incr index] % 2 == 0} {
                release_nets $inst
                $inst setDoNotTouch 0
                $inst setPlacementStatus PLACED
                odb::dbInst_destroy $inst
            }
        }
    }
    channel_1k {
        # B1 raised by 45 um into the channel, which keeps 76 um
        set bank [lindex [banks] 1]
        set box [$bank getBBox]
        $bank setPlacementStatus PLACED
        $bank setLocation [$box xMin] [expr {[$box yMin] + 45 * $dbu}]
    }
    column_offset_1k {
        # B1 moved 20 um towards the band, out of line with B0
        set bank [lindex [banks] 1]
        set box [$bank getBBox]
        $bank setPlacementStatus PLACED
        $bank setLocation [expr {[$box xMin] + 20 * $dbu}] [$box yMin]
    }
    grid_orientation_1k {
        # G turned R0, so that its pins face the core's south edge
        set grid [grid_sram]
        $grid setPlacementStatus PLACED
        $grid setOrient R0
    }
    grid_edge_1k {
        # G raised by 10 um off the core's south edge
        set grid [grid_sram]
        set box [$grid getBBox]
        $grid setPlacementStatus PLACED
        $grid setLocation [$box xMin] [expr {[$box yMin] + 10 * $dbu}]
    }
    pin_sample_1k {
        # a sample input facing the west channel, as in the base
        set die [$block getDieArea]
        set channel_y [expr {([[[lindex [banks] 0] getBBox] yMin] + [[[lindex [banks] 1] getBBox] yMax]) / 2.0 / $dbu}]
        place_pin -pin_name {smp_in[0]} -layer Metal3 -location [list [expr {[$die xMin] / double($dbu) + 0.36}] $channel_y] \
            -pin_size {0.72 0.2}
    }
    pin_result_1k {
        # a result pin 20 um below the east column, among the sample outputs
        set die [$block getDieArea]
        set column_bottom [expr {[[[lindex [banks] 3] getBBox] yMin] / double($dbu)}]
        place_pin -pin_name {res_data[0]} -layer Metal3 -location [list [expr {[$die xMax] / double($dbu) - 0.36}] \
            [expr {$column_bottom - 20}]] -pin_size {0.72 0.2}
    }
    keepout_1k {
        # a cell moved under B1, its top 0.5 um below the bank, inside the
        # bank's keep-out
        set lower [[lindex [banks] 1] getBBox]
        set inst [first_scan_flop *]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {[$lower xMin] + 100 * $dbu}] [expr {[$lower yMin] - $dbu / 2 - $height}]
    }
    channel_blockage_1k {
        # the soft blockage of the west channel's middle removed
        set upper [[lindex [banks] 0] getBBox]
        set lower [[lindex [banks] 1] getBBox]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMax] <= [$upper xMax] && [$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} {
                odb::dbBlockage_destroy $blockage
            }
        }
    }
    band_crowded {
        # every standard cell piled into the middle of the centre band
        set core [$block getCoreArea]
        set x [expr {([$core xMin] + [$core xMax]) / 2}]
        set y [expr {([$core yMin] + [$core yMax]) / 2}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                $inst setPlacementStatus PLACED
                $inst setLocation $x $y
            }
        }
    }
    default {
        error "unknown FAULT $::env(FAULT)"
    }
}
