# Utilization of a placed design by the specification's definition

# Design: DESIGN_FILE, a .odb or DEF; CHECK_EDITS as in check_floorplan.tcl
set design_file $::env(DESIGN_FILE)
if {[string match *.def $design_file]} {
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/$::env(BANK_MASTER).lef
    read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
    read_def $design_file
} else {
    read_db $design_file
}
if {[info exists ::env(CHECK_EDITS)]} {
    source $::env(CHECK_EDITS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area (logic, spares, ties, clock and repair buffers; no
# fill or decap) over the core less the SRAM footprints must lie in
# UTILIZATION_BAND, 50 54 percent unless given: 52% at the finished
# layout. Before the tree and hold repair the figure is lower, and the
# caller gives that stage's band. Sign-off's own figure counts the SRAMs
# too and is printed beside it. The centre band between the bank columns
# may be 65% dense at most.
set band [expr {[info exists ::env(UTILIZATION_BAND)] ? $::env(UTILIZATION_BAND) : "50 54"}]
lassign $band low high
set band_limit 65

proc area_um2 {value} {
    return [expr {$value / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {double([$core dx]) * [$core dy]}]

# Cells and macros
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macro_boxes {}
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [overlap_area $box $core_box]}]
        lappend macro_boxes $box
        continue
    }
    if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    lappend placed [list $box $area]
    incr cells
}

set free_area [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set whole_core [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Centre band: between the bank columns, full height, less the grid SRAM
set west_edge [$core xMin]
set east_edge [$core xMax]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 > 700 * $dbu} {
        if {$x2 < $centre_x} {
            set west_edge [expr {max($west_edge, $x2)}]
        } elseif {$x1 > $centre_x} {
            set east_edge [expr {min($east_edge, $x1)}]
        }
    }
}
set band_box [list $west_edge [$core yMin] $east_edge [$core yMax]]
set band_free [expr {[overlap_area $band_box $core_box]}]
foreach box $macro_boxes {
    set band_free [expr {$band_free - [overlap_area $box $band_box]}]
}
set band_cells 0.0
foreach entry $placed {
    lassign $entry box area
    set band_cells [expr {$band_cells + [overlap_area $box $band_box]}]
}
set band_density [expr {100.0 * $band_cells / $band_free}]

puts [format "utilization: standard cells %.0f um2 (%d cells, spares %.0f um2, %.2f%%)" \
    [area_um2 $cell_area] $cells [area_um2 $spare_area] [expr {100.0 * $spare_area / max(1.0, $cell_area)}]]
puts [format "utilization: core %.0f um2, SRAMs %.0f um2, core less SRAMs %.0f um2" \
    [area_um2 $core_area] [area_um2 $macro_area] [area_um2 $free_area]]
puts [format "utilization: %.1f%% of the core less the SRAMs (band %s%%); whole core with SRAMs %.1f%%" \
    $utilization [join $band -] $whole_core]
puts [format "utilization: centre band %.0f um wide, %.1f%% dense (limit %d%%)" \
    [expr {($east_edge - $west_edge) / double($dbu)}] $band_density $band_limit]

set failures {}
if {$unplaced} {
    lappend failures "$unplaced cells are not placed"
}
if {$utilization < $low || $utilization > $high} {
    lappend failures [format "utilization %.1f%% is outside %s%%" $utilization [join $band -]]
}
if {$band_density > $band_limit} {
    lappend failures [format "centre band density %.1f%% is over %d%%" $band_density $band_limit]
}
foreach failure $failures {
    puts "utilization: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "utilization: PASS"
