# SRAM clocks from an earlier point of the clk_core tree
#
# The read data of every SRAM goes straight into capture registers at its
# pins, and the read path (up to 6.73 ns clock to data at the slow corner)
# needs the SRAM clocked about 0.3 ns before those registers. The same lead
# serves the SRAM inputs' hold times (0.34 to 0.41 ns at the fast corner).
# Each SRAM gets a buffer beside its clock pin, and mostly a second one at
# an ungated tree net with a free load, whose arrival plus the two buffers
# comes closest to the capture registers' mean arrival less the lead.
# Arrivals are the slow corner's. The tree's middle levels are full near
# the north banks, so nets up to 1 mm away are taken, and the first buffer
# drives that wire.

set sram_clock_lead 0.6
set sram_clock_cell sg13g2_buf_4
set search_radius 1000.0
set tree_fanout_limit 8

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc pin_slew {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slew_max]
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne "NULL"} {
        set box [$iterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ungated tree nets of clk_core: the port net and every net behind buffers
# and inverters alone that carries the clock as it is, with their drivers.
# The tree builder may start the tree with an inverter, so inverted nets are
# followed but not tapped.
set tree_nets {}
set pending [list [list [$block findNet clk_core] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {!$inverted} {
        lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            }
        }
    }
}

# Arrival at the net's driver output, its place and its load count
proc tree_net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [late_arrival $iterm] [iterm_centre $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list 0.0 [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return {}
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Capture registers of an SRAM: the flops whose D comes from A_DOUT, also
# through buffers, inverters and delay cells that repair put on the read
# wires
proc capture_clock_pins {sram} {
    set pins {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal] || $inst eq $sram} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$load getMTerm] getName] eq "D"} {
                lappend pins [$inst findITerm CLK]
            }
        }
    }
    return $pins
}

# The nets of the two upper levels that flow/clock/clock_top.tcl places
# (the root's, and the west column's, band's and east column's) feed a
# column or the band each and run some 500 um or more: no SRAM taps them.
# In the four-bank derivative's first layout bank B2 tapped the east
# column's, whose wire grew to 2,078 um, and the two level-3 buffers on it
# saw 0.200 and 0.215 ns of slew at the slow corner, over 0.15 ns.
proc top_trunk {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [regexp {^clk_core_(root|west|band|east)[0-9]*$} [[$driver getInst] getName]]}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Hang the buffers on a tree net; no first cell leaves the first out
proc hang {first_inst last_inst between net first_cell last_cell first_location} {
    set db [ord::get_db]
    $first_inst setLocation {*}$first_location
    foreach iterm [list [$first_inst findITerm A] [$last_inst findITerm A]] {
        $iterm disconnect
    }
    $last_inst swapMaster [$db findMaster $last_cell]
    if {$first_cell eq ""} {
        [$last_inst findITerm A] connect $net
    } else {
        $first_inst swapMaster [$db findMaster $first_cell]
        [$first_inst findITerm A] connect $net
        [$last_inst findITerm A] connect $between
    }
}

estimate_parasitics -placement

# For each SRAM we try the tree nets near the pin whose arrival fits best,
# one or two buffers of a few sizes (they differ by some tens of
# picoseconds), and keep the choice whose lead comes closest
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set first_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set near_distance 100.0
# Slow corner, on the flow's estimate. Extracted, the long wire to the SRAM-side
# buffer read up to 1.45 times the estimate (0.187 ns at the typical corner
# against 0.15 ns allowed, with a limit of 0.18 ns here), so the limit is
# 0.15 ns divided by 1.45. At 0.14 ns the derivative's B3 took a buf_8 at
# the band's south-east buffer and a buf_1 838 um away, whose input read
# 0.168 ns at the slow corner on the routed layout.
set chain_slew_limit 0.10
set stage_delay_min 0.1
set stage_delay_max 0.6
set tried_nets 24
foreach entry $::sram_clock_pins {
    lassign $entry sram_name root_net_name
    set sram [$block findInst $sram_name]
    set clock_pin [$sram findITerm A_CLK]

    set capture_pins [capture_clock_pins $sram]
    if {![llength $capture_pins]} {
        error "sram_clock: $sram_name has no capture register on A_DOUT"
    }
    set capture_arrivals {}
    foreach pin $capture_pins {
        lappend capture_arrivals [late_arrival $pin]
    }
    set capture_mean [mean $capture_arrivals]
    set target [expr {$capture_mean - $sram_clock_lead}]

    # Buffer beside the clock pin, on the channel side of the pin edge
    lassign [iterm_centre $clock_pin] pin_x pin_y
    set sram_box [$sram getBBox]
    set row_height [expr {3.78 * $dbu}]
    if {$pin_y - [$sram_box yMin] < [$sram_box yMax] - $pin_y} {
        set buffer_y [expr {[$sram_box yMin] - 2 * $row_height}]
    } else {
        set buffer_y [expr {[$sram_box yMax] + $row_height}]
    }
    set location [list [expr {$pin_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]

    # Tree nets near the pin with a free load and room for the buffers,
    # nearest first
    set candidates {}
    foreach net $tree_nets {
        if {[load_count $net] >= $tree_fanout_limit || [top_trunk $net]} {
            continue
        }
        set source [tree_net_source $net]
        if {![llength $source]} {
            continue
        }
        lassign $source arrival centre
        set distance [expr {(abs([lindex $centre 0] - $pin_x) + abs([lindex $centre 1] - $buffer_y)) / double($dbu)}]
        set spare [expr {$target - $arrival}]
        if {$distance <= $search_radius && $spare >= $stage_delay_min && $spare <= $stage_delay_max} {
            lappend candidates [list $net $distance $arrival $centre]
        }
    }
    if {![llength $candidates]} {
        error "sram_clock: no tree net within $search_radius um of $sram_name/A_CLK has a free load and an arrival\
            $stage_delay_min to $stage_delay_max ns before [format %.3f $target] ns"
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$tried_nets - 1}]]

    # Two buffers in a row: the first may be left out
    $clock_pin connect [lindex $candidates 0 0]
    set last [insert_buffer -buffer_cell $sram_clock_cell -load_pins [list [pin_name $clock_pin]] \
        -location $location -buffer_name sram_clock_buf -net_name sram_clock]
    set last_inst [$block findInst [get_full_name $last]]
    set first [insert_buffer -buffer_cell $sram_clock_cell -load_pins [list [get_full_name $last]/A] \
        -location $location -buffer_name sram_clock_buf -net_name sram_clock]
    set first_inst [$block findInst [get_full_name $first]]
    set between [[$last_inst findITerm A] getNet]

    set best {}
    foreach candidate $candidates {
        set net [lindex $candidate 0]
        set choices $first_cells
        if {[lindex $candidate 1] <= $near_distance} {
            set choices [linsert $choices 0 {}]
        }
        foreach first_cell $choices {
            foreach last_cell $buffer_cells {
                hang $first_inst $last_inst $between $net $first_cell $last_cell [lindex $candidate 3]
                estimate_parasitics -placement
                set lead [expr {$capture_mean - [late_arrival $clock_pin]}]
                # The tapped tree net carries one more load, so its slew counts too
                set slew [tcl::mathfunc::max [pin_slew [$last_inst findITerm A]] [pin_slew $clock_pin]]
                if {$first_cell ne ""} {
                    set slew [tcl::mathfunc::max $slew [pin_slew [$first_inst findITerm A]]]
                }
                if {$slew > $chain_slew_limit} {
                    continue
                }
                if {![llength $best] || abs($lead - $sram_clock_lead) < abs([lindex $best 3] - $sram_clock_lead)} {
                    set best [list $net $first_cell $last_cell $lead {*}[lrange $candidate 1 3]]
                }
            }
        }
    }
    if {![llength $best]} {
        error "sram_clock: every choice for $sram_name/A_CLK leaves a slew over $chain_slew_limit ns"
    }
    lassign $best net first_cell last_cell lead distance arrival first_location
    hang $first_inst $last_inst $between $net $first_cell $last_cell $first_location
    set_dont_touch $last
    if {$first_cell eq ""} {
        odb::dbInst_destroy $first_inst
        odb::dbNet_destroy $between
    } else {
        set_dont_touch $first
    }
    set cell [string trim "$first_cell $last_cell"]
    puts [format "sram_clock: %s clocked %.3f ns before its %d capture registers (mean %.3f ns), by {%s} from %s (%.3f ns, %.0f um)" \
        $sram_name $lead [llength $capture_pins] $capture_mean $cell [$net getName] $arrival $distance]
}
estimate_parasitics -placement
