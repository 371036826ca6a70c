# Scan chains, stitched by location after global placement and the spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set core_chains 7
# Bands about two flop pitches wide gave the shortest chains: 40 um bands
# took a third less wire than 150 um ones on the first placed netlist
set band_width [expr {40 * $dbu}]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}

# Scan flops by clock
foreach clock {clk_core clk_cfg} {
    set flops($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops($clock) $inst
        }
    }
}
set all_scan 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr all_scan
    }
}
set clocked [expr {[llength $flops(clk_core)] + [llength $flops(clk_cfg)]}]
if {$clocked != $all_scan} {
    error "scan_stitch: $all_scan scan flops, but $clocked of them on clk_core or clk_cfg alone"
}

# First stages of the reset synchronizers: D tied high, reset from rst_n
# through port buffers at most
proc source_of {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return $master
        }
        set iterm [$driver findITerm A]
    }
}

set first_stages {}
foreach inst [concat $flops(clk_core) $flops(clk_cfg)] {
    if {[source_of [$inst findITerm D]] eq "sg13g2_tiehi" && [source_of [$inst findITerm RESET_B]] eq "port rst_n"} {
        lappend first_stages $inst
    }
}
puts "scan_stitch: [llength $first_stages] first stages of reset synchronizers"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine: vertical bands from west to east, up one band and down the
# next, between the bank columns; within the x-span of each column,
# horizontal bands from north to south, east along one band and west along
# the next. Signals cross a bank only on Metal5, so a vertical band through
# a column took each hop between its channels along a channel to the mouth
# and back: with release 1.5's held sets, twice the capture registers a
# bank, those hops overflowed the channels (runs/029_power_recovery.rst).
proc column_spans {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    set spans {}
    foreach side {west east} {
        set x1 ""
        set x2 ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
                continue
            }
            set box [$inst getBBox]
            if {($side eq "west") != ([$box xMax] < $centre)} {
                continue
            }
            set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
            set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
        }
        if {$x1 eq ""} {
            error "scan_stitch: no bank in the $side column"
        }
        lappend spans [list $x1 $x2]
    }
    return $spans
}

proc serpentine {insts band_width} {
    lassign [column_spans] west east
    set top [[[ord::get_db_block] getCoreArea] yMax]
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        if {$x <= [lindex $west 1]} {
            set band [expr {($top - $y) / $band_width}]
            lappend keyed [list 0 $band [expr {$band % 2 ? -$x : $x}] $inst]
        } elseif {$x >= [lindex $east 0]} {
            set band [expr {($top - $y) / $band_width}]
            lappend keyed [list 2 $band [expr {$band % 2 ? -$x : $x}] $inst]
        } else {
            set band [expr {$x / $band_width}]
            lappend keyed [list 1 $band [expr {$band % 2 ? -$y : $y}] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] \
        {lindex $entry 3}]
}

proc port_centre {block name} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Chains 0-6 share the clk_core flops in runs of equal length along the
# serpentine, chain 7 takes the clk_cfg flops, so no chain changes clock
set ordered [serpentine $flops(clk_core) $band_width]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    set members($chain) [lrange $ordered $first $last]
    set clock_of($chain) clk_core
}
set members($core_chains) [serpentine $flops(clk_cfg) $band_width]
set clock_of($core_chains) clk_cfg
set chain_count [expr {$core_chains + 1}]

# Direction: enter at the end nearer scan_in; no chain ends on a first stage
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run $members($chain)
    if {[llength $run] == 0} {
        error "scan_stitch: chain $chain has no flops"
    }
    set scan_in [port_centre $block "scan_in\[$chain\]"]
    if {[distance $scan_in [centre [lindex $run end]]] < [distance $scan_in [centre [lindex $run 0]]]} {
        set run [lreverse $run]
    }
    set last [expr {[llength $run] - 1}]
    while {$last > 0 && [lindex $run $last] in $first_stages} {
        incr last -1
    }
    if {[lindex $run $last] in $first_stages} {
        error "scan_stitch: chain $chain holds only first stages of reset synchronizers"
    }
    if {$last < [llength $run] - 1} {
        set tail [lindex $run $last]
        set run [lreplace $run $last $last]
        lappend run $tail
    }
    set members($chain) $run
}

proc q_net {inst} {
    upvar block block
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Scan enable, behind the port's buffer where it has one
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        set scan_enable [[$port_buffer findITerm X] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        set sce [$inst findITerm SCE]
        if {[$sce getNet] ne "NULL"} {
            $sce disconnect
        }
        $sce connect $scan_enable
    }
}

# Chains: SCD of each flop on the Q net of the one before
set orphans {}
set buffer_master [$db findMaster sg13g2_buf_1]
set input_buffer_master [$db findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain\tposition\tclock\tinstance as named in the netlist (position 0 follows scan_in, the last drives scan_out)"
for {set chain 0} {$chain < $chain_count} {incr chain} {

    # scan_in: the port's own buffer, in the row next to the pin. It is
    # dont_touch, so that repair keeps it there.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_${chain}_net"]
        $port connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        error "scan_stitch: scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
    }
    set buffer [odb::dbInst_create $block $input_buffer_master "scan_in_${chain}_buffer"]
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous
    set pin_x [lindex [port_centre $block "scan_in\[$chain\]"] 0]
    set buffer_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$input_buffer_master getWidth])}]
    $buffer setLocation $buffer_x [$core yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1

    set position 0
    foreach inst $members($chain) {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [q_net $inst]
        puts $report "$chain\t$position\t$clock_of($chain)\t[string map {\\\[ \[ \\\] \]} [$inst getName]]"
        incr position
    }

    # scan_out: the RTL's constant driver goes, a buffer from the last flop comes
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend orphans [$iterm getInst]
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set location [[lindex $members($chain) end] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    puts [format "scan_stitch: chain %d on %s, %d flops" $chain $clock_of($chain) [llength $members($chain)]]
}
close $report

# Buffers and tie cells that drove the scan outputs before, once without loads
while {[llength $orphans]} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[lsearch -exact [$block getInsts] $inst] < 0 || ![regexp {^sg13g2_(buf|tie)} [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        } else {
            lappend inputs $net
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach net $inputs {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend orphans [$other getInst]
            }
        }
    }
    puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName]), which drove a scan output"
    odb::dbInst_destroy $inst
}
