# Lane and solver in one area: the centre band between the bank columns
#
# Not sourced by the flow: tried and not kept (runs/010_layout_cells.rst).
# The placer keeps cells outside a region out of it, so the region acts as
# a fence. Lane and solver fill the band above the columns' lower edge to
# 65% at the netlist (360,000 of 552,000 um2), the register block is
# pushed to the rows below both columns, and the first global route
# overflowed by 50,000 tracks against 21,600 without the region. The lane
# alone in that region pushed 90,000 of the solver's 133,000 um2 below the
# columns, and the lane alone over the whole band left the other cells no
# room at all.
#
# In release 1.0 global placement spread the lane over three places, the
# centre band and the rows below B3 and B7, about 1 mm apart, and the
# solver over the band's north. The lane's own nets (slot selects, the
# accumulators' enables, the weights' selects) then spanned 2 mm, and
# their buffers were the largest group of added cells (3,774 on lane and
# solver nets). This script makes lane and solver cells a region over the
# centre band, between the columns' inner keep-outs, from the columns'
# lower edge to the core's north edge, where the four channel mouths
# deliver the read data. Buffers that later steps add join no region.

source flow/floorplan/units.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepout_x [expr {5 * $site_width}]

# Bank columns by query
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_llx [$core xMin]
set band_urx [$core xMax]
set macro_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        continue
    }
    if {[$box xMax] < $core_centre_x} {
        set band_llx [expr {max($band_llx, [$box xMax] + $keepout_x)}]
    } else {
        set band_urx [expr {min($band_urx, [$box xMin] - $keepout_x)}]
    }
}
if {$band_llx >= $band_urx} {
    error "lane_region: no centre band between the bank columns"
}
# The region starts at the columns' lower edge: the rows below it form the
# south street that joins the input stage (west) to the output, register
# and AXI logic (east)
set columns_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set columns_bottom [expr {min($columns_bottom, [[$inst getBBox] yMin])}]
    }
}
set band [list $band_llx [$core yMin] $band_urx [$core yMax]]
set region_box [list $band_llx $columns_bottom $band_urx [$core yMax]]

# Free area of the band: less the SRAMs in it
proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}
set band_free [expr {double($band_urx - $band_llx) * ([$core yMax] - $columns_bottom)}]
foreach box $macro_boxes {
    set band_free [expr {$band_free - [overlap_area $box $region_box]}]
}

assign_units
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || $::unit_of([$inst getName]) ni {lane solver}} {
        continue
    }
    lappend members $inst
    set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight])}]
}

set region [odb::dbRegion_create $block lane_solver]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region lane_solver]
foreach inst $members {
    $group addInst $inst
}

set growth [expr {$::env(FINAL_CELL_AREA) / [tcl::mathop::+ {*}[dict values [unit_areas]]]}]
puts [format "lane_region: centre band %.2f to %.2f um, %.0f um2 free; lane and solver %d cells, %.0f um2 (%.1f%%, %.1f%% with the growth to FINAL_CELL_AREA)" \
    [expr {$band_llx / double($dbu)}] [expr {$band_urx / double($dbu)}] [expr {$band_free / ($dbu * $dbu)}] \
    [llength $members] [expr {$member_area / ($dbu * $dbu)}] [expr {100 * $member_area / $band_free}] \
    [expr {100 * $growth * $member_area / $band_free}]]
