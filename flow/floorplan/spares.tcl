# Spare cell clusters, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The floorplan's partial blockages steer global placement alone. They go
# now, so that the clusters, legalization and the repairs may use the room.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Cluster contents: a scan flop with reset and one of each gate, in a
# fixed block of rows. Every input is tied: the flop's reset high, its data
# low, gate inputs to whichever tie cell has room. Scan input and enable
# are connected when the chains are stitched.
set flop_master [$db findMaster sg13g2_sdfrbp_1]
set tie_low_master [$db findMaster sg13g2_tielo]
set tie_high_master [$db findMaster sg13g2_tiehi]
set gate_kinds {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    inv sg13g2_inv_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    xor2 sg13g2_xor2_1
    mux2 sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
}
set reach [expr {99 * $dbu}]
set spare_share 0.02

# The kit's cells allow a fanout of 8, tie cells too
set tie_fanout 8

proc master_area {master} {
    return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# One flop a cluster: the 100 um rule sets the number of clusters, and
# that number alone comes to about the 2% share of the cell area
set masters [list $flop_master $tie_high_master]

# tie loads: the flop's reset and data, and every gate input
set loads 2
dict for {kind name} $gate_kinds {
    set master [$db findMaster $name]
    lappend masters $master
    incr loads [llength [input_pins $master]]
}
for {set tie 1} {$tie * $tie_fanout < $loads} {incr tie} {
    lappend masters $tie_low_master
}

# Rows of the footprint, each no wider than the flop and its tie cell
set cluster_width [expr {[$flop_master getWidth] + [$tie_high_master getWidth]}]
set packed {}
set row {}
set used 0
foreach master $masters {
    if {$used + [$master getWidth] > $cluster_width} {
        lappend packed $row
        set row {}
        set used 0
    }
    lappend row $master
    incr used [$master getWidth]
}
lappend packed $row

# Rows after the cuts round the macros, as {x1 x2 orientation} by height
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
array set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names row_pieces]]

set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Row centre lines that need a cluster: every row less its stretches under
# hard blockages, and less half a site at each end, where no cell centre
# can be. A cell is in reach of a cluster when its centre lies within
# 100 um of the cluster's outline; 1 um of that is left for rounding.
array set uncovered {}
foreach y $row_ys {
    set centre_y [expr {$y + $row_height / 2}]
    foreach piece $row_pieces($y) {
        set stretches [list [lindex $piece 0] [lindex $piece 1]]
        foreach area $blocked {
            lassign $area bx1 by1 bx2 by2 soft
            if {$soft || $by2 <= $y || $by1 >= $y + $row_height} {
                continue
            }
            set left {}
            foreach {a b} $stretches {
                if {$b <= $bx1 || $a >= $bx2} {
                    lappend left $a $b
                    continue
                }
                if {$a < $bx1} {
                    lappend left $a $bx1
                }
                if {$b > $bx2} {
                    lappend left $bx2 $b
                }
            }
            set stretches $left
        }
        foreach {a b} $stretches {
            if {$b - $a > $site_width} {
                lappend uncovered($centre_y) [expr {$a + $site_width / 2}] [expr {$b - $site_width / 2}]
            }
        }
    }
}
set line_ys [lsort -integer [array names uncovered]]
array set line_pieces [array get uncovered]

# Candidate places: each row, every 32 sites, where the footprint has whole
# rows under it and no hard blockage. A cluster may stand in a channel's
# middle, which is kept free of logic only in global placement.
proc footprint_fits {box} {
    upvar row_pieces row_pieces row_height row_height blocked blocked
    lassign $box x1 y1 x2 y2
    for {set y $y1} {$y < $y2} {incr y $row_height} {
        if {![info exists row_pieces($y)]} {
            return 0
        }
        set inside 0
        foreach piece $row_pieces($y) {
            if {$x1 >= [lindex $piece 0] && $x2 <= [lindex $piece 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach area $blocked {
        if {![lindex $area 4] && [overlaps $box $area]} {
            return 0
        }
    }
    return 1
}

set footprint_height [expr {[llength $packed] * $row_height}]
set candidate_step [expr {32 * $site_width}]
set candidates {}
set centres {}
foreach y $row_ys {
    foreach piece $row_pieces($y) {
        lassign $piece x1 x2
        for {set x $x1} {$x + $cluster_width <= $x2} {incr x $candidate_step} {
            set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $footprint_height}]]
            if {[footprint_fits $box]} {
                lappend candidates $box
                lappend centres [list [expr {$x + $cluster_width / 2.0}] [expr {$y + $footprint_height / 2.0}]]
            }
        }
    }
}

# Stretch of the row centre line at height y within reach of a footprint
proc reach_on_line {box y reach} {
    lassign $box x1 y1 x2 y2
    set dy [expr {max(0, $y1 - $y, $y - $y2)}]
    if {$dy > $reach} {
        return {}
    }
    set half [expr {sqrt($reach * $reach - $dy * $dy)}]
    return [list [expr {$x1 - $half}] [expr {$x2 + $half}]]
}

proc lines_within {line_ys box reach} {
    set first [expr {max(0, [lsearch -integer -sorted -bisect $line_ys [expr {int([lindex $box 1] - $reach)}]])}]
    set last [lsearch -integer -sorted -bisect $line_ys [expr {int([lindex $box 3] + $reach)}]]
    return [lrange $line_ys $first $last]
}

proc reach_gain {box} {
    upvar uncovered uncovered line_ys line_ys reach reach
    set gain 0.0
    foreach y [lines_within $line_ys $box $reach] {
        set interval [reach_on_line $box $y $reach]
        if {$interval eq {}} {
            continue
        }
        lassign $interval low high
        foreach {a b} $uncovered($y) {
            set overlap [expr {min($b, $high) - max($a, $low)}]
            if {$overlap > 0} {
                set gain [expr {$gain + $overlap}]
            }
        }
    }
    return $gain
}

proc take_candidate {index} {
    upvar candidates candidates available available chosen chosen uncovered uncovered line_ys line_ys reach reach
    set box [lindex $candidates $index]
    lappend chosen $box
    foreach y [lines_within $line_ys $box $reach] {
        set interval [reach_on_line $box $y $reach]
        if {$interval eq {}} {
            continue
        }
        lassign $interval low high
        set left {}
        foreach {a b} $uncovered($y) {
            if {$b <= $low || $a >= $high} {
                lappend left $a $b
                continue
            }
            if {$a < $low} {
                lappend left $a $low
            }
            if {$b > $high} {
                lappend left $high $b
            }
        }
        set uncovered($y) $left
    }

    # no other cluster within two footprints
    lassign $box x1 y1 x2 y2
    set spaced [list [expr {$x1 - 2 * ($x2 - $x1)}] [expr {$y1 - 2 * ($y2 - $y1)}] \
        [expr {$x2 + 2 * ($x2 - $x1)}] [expr {$y2 + 2 * ($y2 - $y1)}]]
    set other 0
    foreach candidate $candidates {
        if {[overlaps $spaced $candidate]} {
            lset available $other 0
        }
        incr other
    }
}

set available [lrepeat [llength $candidates] 1]
set chosen {}

# STATUS cluster first, on clk_core at the centre of the STATUS registers,
# where the second stepping adds its sticky bit
set status_flops {}
foreach cell [all_registers -clock clk_core -cells] {
    if {[string match -nocase *status* [get_full_name $cell]]} {
        lappend status_flops [$block findInst [get_full_name $cell]]
    }
}
if {[llength $status_flops] == 0} {
    error "spares: no clk_core register named *status* to put a spare cluster beside"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $status_flops {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set status_x [expr {$sum_x / [llength $status_flops]}]
set status_y [expr {$sum_y / [llength $status_flops]}]
set nearest -1
set nearest_distance inf
set index 0
foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $status_x, [lindex $centre 1] - $status_y)}]
    if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
    }
    incr index
}
take_candidate $nearest
puts [format "spares: STATUS cluster %.1f um from the centre (%.1f, %.1f) of %d STATUS registers" \
    [expr {$nearest_distance / $dbu}] [expr {$status_x / $dbu}] [expr {$status_y / $dbu}] [llength $status_flops]]

# Sweep from the west: the leftmost, then lowest, row point out of reach
# gets the cluster that reaches it and the most row length besides. The
# bank columns make most free area tall and narrow; on the first placed
# netlist this sweep needed 90 clusters, one from the south 103, and a
# regular 140 or 160 um lattice patched the same way 101 or 102.
while 1 {
    set point {}
    foreach y $line_ys {
        foreach {a b} $uncovered($y) {
            if {$b - $a > $site_width} {
                if {$point eq {} || $a < [lindex $point 0]} {
                    set point [list $a $y]
                }
                break
            }
        }
    }
    if {$point eq {}} {
        break
    }
    lassign $point px py
    set best -1
    set best_gain 0.0
    set index 0
    foreach box $candidates {
        if {[lindex $available $index]} {
            set interval [reach_on_line $box $py $reach]
            if {$interval ne {} && $px >= [lindex $interval 0] && $px < [lindex $interval 1]} {
                set value [reach_gain $box]
                if {$value > $best_gain} {
                    set best $index
                    set best_gain $value
                }
            }
        }
        incr index
    }
    if {$best < 0} {
        error [format "spares: no cluster can reach the row point %.2f %.2f um" [expr {$px / $dbu}] [expr {$py / $dbu}]]
    }
    take_candidate $best
}

# Clusters that others cover in full are taken out again, latest first
proc reach_intervals {clusters y reach} {
    set intervals {}
    foreach box $clusters {
        set interval [reach_on_line $box $y $reach]
        if {$interval ne {}} {
            lappend intervals $interval
        }
    }
    return [lsort -real -index 0 $intervals]
}

proc uncovered_length {pieces intervals} {
    set length 0.0
    foreach {a b} $pieces {
        foreach interval $intervals {
            lassign $interval low high
            if {$high <= $a || $low >= $b} {
                continue
            }
            if {$low > $a} {
                set length [expr {$length + $low - $a}]
            }
            set a [expr {max($a, $high)}]
            if {$a >= $b} {
                break
            }
        }
        if {$a < $b} {
            set length [expr {$length + $b - $a}]
        }
    }
    return $length
}

for {set index [expr {[llength $chosen] - 1}]} {$index > 0} {incr index -1} {
    set box [lindex $chosen $index]
    set others [lreplace $chosen $index $index]
    set redundant 1
    foreach y [lines_within $line_ys $box $reach] {
        if {[uncovered_length $line_pieces($y) [reach_intervals $others $y $reach]] > $site_width} {
            set redundant 0
            break
        }
    }
    if {$redundant} {
        set chosen $others
    }
}

# Every row stretch longer than a site within reach
foreach y $line_ys {
    if {[uncovered_length $line_pieces($y) [reach_intervals $chosen $y $reach]] > $site_width} {
        error [format "spares: row at %.2f um is not in reach of a cluster" [expr {$y / double($dbu)}]]
    }
}

# Clock roots, and the flops of each clock where global placement put them.
# A spare flop takes the clock of most flops within reach of its cluster.
proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach clock {clk_core clk_cfg} {
    set clock_net($clock) [[$block findBTerm $clock] getNet]
    set flops_of($clock) {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst isPlaced]} {
            lappend flops_of($clock) [box_centre [$inst getBBox]]
        }
    }
}

proc nearby {points x y reach} {
    set count 0
    foreach point $points {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            incr count
        }
    }
    return $count
}

# Cells, ties and clocks
set kind_of [dict create [$flop_master getName] flop [$tie_low_master getName] tielo [$tie_high_master getName] tiehi]
dict for {kind name} $gate_kinds {
    dict set kind_of $name $kind
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

set report [open $::env(RESULTS_DIR)/spare_clusters.txt w]
puts $report "# cluster clock x_um y_um instances"
set spare_area 0.0
set cluster 0
foreach box $chosen {
    lassign $box x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2.0}]
    set cy [expr {($y1 + $y2) / 2.0}]
    set clock clk_core
    if {$cluster > 0 && [nearby $flops_of(clk_cfg) $cx $cy $reach] > [nearby $flops_of(clk_core) $cx $cy $reach]} {
        set clock clk_cfg
    }

    set prefix [format "spare_%02d" $cluster]
    set counters [dict create]
    set insts {}
    set y $y1
    foreach row $packed {
        set x $x1
        set orientation [lindex $row_pieces($y) 0 2]
        foreach master $row {
            set kind [dict get $kind_of [$master getName]]
            dict incr counters $kind
            set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $counters $kind] - 1}]"]
            $inst setOrient $orientation
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend insts $inst
            set spare_area [expr {$spare_area + [master_area $master]}]
            incr x [$master getWidth]
        }
        incr y $row_height
    }

    # tie nets, eight loads each
    set high_nets {}
    set low_nets {}
    foreach inst $insts {
        switch [dict get $kind_of [[$inst getMaster] getName]] {
            tiehi {
                set net [odb::dbNet_create $block "[$inst getName]_net"]
                [$inst findITerm L_HI] connect $net
                lappend high_nets [list $net 0]
            }
            tielo {
                set net [odb::dbNet_create $block "[$inst getName]_net"]
                [$inst findITerm L_LO] connect $net
                lappend low_nets [list $net 0]
            }
        }
    }
    set gate_pins {}
    foreach inst $insts {
        set kind [dict get $kind_of [[$inst getMaster] getName]]
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net($clock)
            [$inst findITerm RESET_B] connect [lindex $high_nets 0 0]
            lset high_nets 0 1 1
            [$inst findITerm D] connect [lindex $low_nets 0 0]
            lset low_nets 0 1 1
        } elseif {$kind ni {tielo tiehi}} {
            foreach pin [input_pins [$inst getMaster]] {
                lappend gate_pins [$inst findITerm $pin]
            }
        }
    }
    foreach iterm $gate_pins {
        set placed 0
        foreach nets {low_nets high_nets} {
            set index 0
            foreach entry [set $nets] {
                lassign $entry net count
                if {!$placed && $count < $tie_fanout} {
                    $iterm connect $net
                    lset $nets $index 1 [expr {$count + 1}]
                    set placed 1
                }
                incr index
            }
        }
        if {!$placed} {
            error "spares: $prefix has too few tie cells"
        }
    }
    foreach inst $insts {
        if {[dict get $kind_of [[$inst getMaster] getName]] ne "flop"} {
            $inst setDoNotTouch 1
        }
    }

    puts $report [format "%d %s %.2f %.2f %s" $cluster $clock [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
        [lmap inst $insts {$inst getName}]]
    incr cluster
}
close $report

set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d clusters, %.0f um2, %.2f%% of %.0f um2 of cells" $cluster \
    [expr {$spare_area / ($dbu * $dbu)}] [expr {100 * $share}] [expr {$cell_area / ($dbu * $dbu)}]]
# The requirements ask for spares of 2% of the cell area. The tree and the
# repairs add cells after this step, so the finished layout's share is
# lower; the floorplan check holds it there.
if {$share < $spare_share} {
    error [format "spares: the clusters are %.2f%% of the cell area, under %.0f%%" \
        [expr {100 * $share}] [expr {100 * $spare_share}]]
}
