# Standard-cell area of a placed or routed design by kind, in the router or OpenROAD
# Environment: DESIGN_FILE (.odb). Decap and fill cells are counted apart
# and left out of the total.
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kind of an instance, from its master and the name the flow gave it
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        return spares
    }
    if {[regexp {^sg13g2_decap} $master]} {
        return decap
    }
    if {[regexp {^sg13g2_fill} $master]} {
        return fill
    }
    if {[regexp {^sg13g2_tie} $master]} {
        return ties
    }
    if {[regexp {^sg13g2_antennanp} $master]} {
        return antenna_diodes
    }
    if {[regexp {^sg13g2_(s?dfr|sdfb|dlh|dll)} $master]} {
        return flops
    }
    if {[regexp {^sg13g2_s?lgcp} $master] || [regexp {^(clkbuf|clkload|sram_clock|clk_cfg_balance)} $name]} {
        return clock_tree
    }
    if {[regexp {^sg13g2_dlygate} $master] || [regexp {^(rebuffer|load_slew|fanout|hold|input|output|split|wire|max_length|port_buffer)} $name]} {
        return repair_buffers
    }
    return logic
}

proc value_of {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set kind [cell_kind $inst]
    dict incr count $kind
    dict set area $kind [expr {[value_of $area $kind] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set total 0.0
dict for {kind value} $area {
    if {$kind ni {decap fill}} {
        set total [expr {$total + $value}]
    }
}
foreach kind {logic flops clock_tree repair_buffers antenna_diodes spares ties} {
    puts [format "cell_area: %-15s %6d cells %10.0f um2 %5.1f%%" $kind [value_of $count $kind] [value_of $area $kind] [expr {100.0 * [value_of $area $kind] / $total}]]
}
puts [format "cell_area: %-15s %6d cells %10.0f um2" all [expr {[tcl::mathop::+ {*}[dict values $count]] - [value_of $count fill] - [value_of $count decap]}] $total]
foreach kind {decap fill} {
    puts [format "cell_area: %-15s %6d cells %10.0f um2 (not in the total)" $kind [value_of $count $kind] [value_of $area $kind]]
}
