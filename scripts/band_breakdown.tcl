# Standard-cell area in the centre band by kind and unit, for diagnosis
#
# Environment: DESIGN_FILE, a placed or routed database (.odb).
#
# The band is that of scripts/utilization.tcl: between the bank columns,
# the core's full height, less the SRAMs in it; a cell counts with its
# area inside the band, so that the rows add up to that script's band
# density. Decap and fill cells are left out, as there. Each cell falls
# into the first of these that fits it:
#
#   spares            spare_* (flow/floorplan/spares.tcl)
#   clock_tree        the tree builder's buffers (clkbuf, clkload), the
#                     SRAM and configuration-clock balance buffers, and the
#                     planned trees (dist_*)
#   repair            buffers, inverters and delay cells that a repair
#                     inserted, and the port buffers
#   coef_registers    u_regs.g_mu_w and u_regs.g_mu_i registers
#   coef_gates        their clock gates
#   coef_write        gates of the register block whose loads are all
#                     coefficient registers, their gates or such gates
#                     (the write decode)
#   bin_select        gates of the lane whose loads are all the lane's
#                     coefficient operand registers (mu_w_operand,
#                     mu_i_operand, mu_w_s5, mu_i_s5) or such gates, and
#                     those registers: release 1.2's 16-to-1 bin selects;
#                     from release 1.3 on the selects are the register
#                     block's (flow/floorplan/units.tcl) and this row holds
#                     the 64 registers
#   clock_gates       every other clock gate
#   UNIT              every other cell, by its unit (flow/floorplan/units.tcl)
#
# Prints one line a category: cells, area in the band, points of band
# density, and area outside the band. Exits 1 if the categories do not add
# up to the band's cell area or if no coefficient register or bin select is
# found.

if {![info exists ::env(DESIGN_FILE)] || ![file exists $::env(DESIGN_FILE)]} {
    error "band_breakdown: DESIGN_FILE is not set or does not exist"
}
read_db $::env(DESIGN_FILE)
source flow/floorplan/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# Band as in scripts/utilization.tcl: macros over 700 um wide are banks
set west_edge [$core xMin]
set east_edge [$core xMax]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box dx] > 700 * $dbu} {
        if {[$box xMax] < $centre_x} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } elseif {[$box xMin] > $centre_x} {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }
}
set band_box [list $west_edge [$core yMin] $east_edge [$core yMax]]
set band_free [overlap_area $band_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach box $macro_boxes {
    set band_free [expr {$band_free - [overlap_area $box $band_box]}]
}

assign_units

# Output loads of a cell, supply nets left out
proc loads_of {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend result [$other getInst]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend result PORT
        }
    }
    return $result
}

# Grows a set by the unnamed gates of a unit whose loads are all in it.
# Buffers and inverters that a repair or the tree inserted join too, so
# that a select buffered by repair still counts whole; the categories
# above take them first all the same.
proc grow_by_loads {members unit} {
    set block [ord::get_db_block]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [[$inst getMaster] isBlock]
                || [[$inst getMaster] isSequential]
                || $::unit_of([$inst getName]) ne $unit} {
                continue
            }
            set loads [loads_of $inst]
            if {![llength $loads]} {
                continue
            }
            set all 1
            foreach load $loads {
                if {$load eq "PORT" || ![dict exists $members $load]} {
                    set all 0
                    break
                }
            }
            if {$all} {
                dict set members $inst 1
                set changed 1
            }
        }
    }
    return $members
}

set coefficient [dict create]
set select [dict create]
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_regs\.g_mu_[wi]\[} $name]} {
        dict set coefficient $inst 1
    }
    if {[regexp {^u_lane_[0-9]+\.mu_[wi]_(operand|s5)\[} $name]} {
        dict set select $inst 1
    }
}
if {![dict size $coefficient] || ![dict size $select]} {
    error "band_breakdown: coefficient registers ([dict size $coefficient]) or lane operand registers ([dict size $select]) not found"
}
set coefficient_grown [grow_by_loads $coefficient regs]
set select_grown [grow_by_loads $select lane]

proc category {inst} {
    set master [[$inst getMaster] getName]
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        return spares
    }
    if {[regexp {^(clkbuf|clkload|sram_clock|clk_cfg_balance|dist_)} $name]} {
        return clock_tree
    }
    if {[regexp {^sg13g2_dlygate} $master]
        || [regexp {^(rebuffer|load_slew|fanout|max_cap|hold|input|output|split|wire|max_length|port_buffer)} $name]} {
        return repair
    }
    if {[dict exists $::coefficient $inst]} {
        return [expr {[regexp {^sg13g2_s?lgcp} $master] ? "coef_gates" : "coef_registers"}]
    }
    if {[dict exists $::coefficient_grown $inst]} {
        return coef_write
    }
    if {[dict exists $::select_grown $inst]} {
        return bin_select
    }
    if {[regexp {^sg13g2_s?lgcp} $master]} {
        return clock_gates
    }
    return $::unit_of([$inst getName])
}

array set count {}
array set inside {}
array set outside {}
set band_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    set kind [category $inst]
    set box [$inst getBBox]
    set in [overlap_area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $band_box]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    foreach table {count inside outside} {
        if {![info exists ${table}($kind)]} {
            set ${table}($kind) 0
        }
    }
    incr count($kind)
    set inside($kind) [expr {$inside($kind) + $in}]
    set outside($kind) [expr {$outside($kind) + $area - $in}]
    set band_cells [expr {$band_cells + $in}]
}

set um2 [expr {double($dbu) * $dbu}]
puts [format "band_breakdown: band %.2f to %.2f um, %.0f um2 free of SRAMs, %.0f um2 of cells, %.2f%% dense" \
    [expr {$west_edge / double($dbu)}] [expr {$east_edge / double($dbu)}] [expr {$band_free / $um2}] \
    [expr {$band_cells / $um2}] [expr {100.0 * $band_cells / $band_free}]]
puts [format "band_breakdown: %-15s %7s %11s %8s %11s" category cells band_um2 points outside_um2]
set sum 0.0
foreach kind [lsort -command {apply {{a b} {expr {$::inside($b) > $::inside($a) ? 1 : ($::inside($b) < $::inside($a) ? -1 : 0)}}}} [array names inside]] {
    set sum [expr {$sum + $inside($kind)}]
    puts [format "band_breakdown: %-15s %7d %11.0f %8.2f %11.0f" $kind $count($kind) \
        [expr {$inside($kind) / $um2}] [expr {100.0 * $inside($kind) / $band_free}] [expr {$outside($kind) / $um2}]]
}
if {abs($sum - $band_cells) > 1.0} {
    puts "band_breakdown: FAIL the categories add up to [expr {$sum / $um2}] um2, not [expr {$band_cells / $um2}]"
    exit 1
}
