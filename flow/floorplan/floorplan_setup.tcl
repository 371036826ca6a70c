# Floorplan set-up shared by the base's and the derivative's floorplan
# scripts: outline and rows, the SRAMs by master (BANK_MASTER, BANK_COUNT),
# the utilization forecast, and the macro placer's blockages removed.
#
# Outline
#
# The die and core come from DIE_AREA and CORE_AREA, which flow/config.mk
# derives from one figure, FINAL_CELL_AREA, the final standard-cell area
# (logic, spares, ties, clock and repair buffers; no fill or decap), by
# flow/floorplan/outline.tcl: a die twice as wide as tall whose core less
# the SRAM footprints holds those cells at 52%. This script prints that
# derivation's figures for the core it finds and compares FINAL_CELL_AREA
# with the netlist that it reads (flops counted as scan flops).

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set manufacturing_grid [$tech getManufacturingGrid]

proc to_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

if {abs($die_width - 2 * $die_height) > 0.001 * $die_width} {
    error "floorplan: die [to_um $die_width] x [to_um $die_height] um is not twice as wide as tall"
}

# Rows and sites
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin_y $core_ury
set row_origin_x $core_urx
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_origin_x [expr {min($row_origin_x, [lindex $origin 0])}]
    set row_origin_y [expr {min($row_origin_y, [lindex $origin 1])}]
}

proc row_floor {y origin pitch} {
    return [expr {$origin + (($y - $origin) / $pitch) * $pitch}]
}

proc row_ceil {y origin pitch} {
    return [expr {$origin + (($y - $origin + $pitch - 1) / $pitch) * $pitch}]
}

# SRAMs by master
set bank_master $::env(BANK_MASTER)
set grid_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_names {}
set grid_names {}
set other_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq $bank_master} {
        lappend bank_names [$inst getName]
    } elseif {[$master getName] eq $grid_master} {
        lappend grid_names [$inst getName]
    } else {
        lappend other_macros [$inst getName]
    }
}
if {[llength $bank_names] != $::env(BANK_COUNT) || [llength $grid_names] != 1 || [llength $other_macros] != 0} {
    error "floorplan: expected $::env(BANK_COUNT) x $bank_master and 1 x $grid_master and no other macro,\
        found [llength $bank_names], [llength $grid_names] and {$other_macros}"
}

# Bank index from the instance path: a dictionary sort orders the names by
# the pair index, then by the bank in the pair
set bank_names [lsort -dictionary $bank_names]
set grid_name [lindex $grid_names 0]
for {set index 0} {$index < $::env(BANK_COUNT)} {incr index} {
    puts "floorplan: B$index = [lindex $bank_names $index]"
}
puts "floorplan: G  = $grid_name"

set bank_width [[$db findMaster $bank_master] getWidth]
set bank_height [[$db findMaster $bank_master] getHeight]
set grid_width [[$db findMaster $grid_master] getWidth]
set grid_height [[$db findMaster $grid_master] getHeight]

# Utilization forecast
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twin [$master getName]]]
        set cell_area [expr {$cell_area + [$twin getWidth] * [$twin getHeight] - $area}]
    }
}
set target_utilization 0.52
set cell_area_um2 [expr {$cell_area / double($dbu * $dbu)}]
set macro_area_um2 [expr {$macro_area / double($dbu * $dbu)}]
set core_area_um2 [expr {$core_width * double($core_height) / ($dbu * $dbu)}]
set final_area_um2 $::env(FINAL_CELL_AREA)
set growth [expr {$final_area_um2 / $cell_area_um2}]
set forecast [expr {$final_area_um2 / ($core_area_um2 - $macro_area_um2)}]
puts [format "floorplan: netlist cells %.0f um2 (with scan); FINAL_CELL_AREA %.0f um2 (x %.3f); SRAMs %.0f um2; core %.0f um2" \
    $cell_area_um2 $final_area_um2 $growth $macro_area_um2 $core_area_um2]
puts [format "floorplan: core %.2f x %.2f um; forecast utilization %.1f%% against %.0f%%" \
    [to_um $core_width] [to_um $core_height] [expr {100 * $forecast}] [expr {100 * $target_utilization}]]
if {abs($forecast - $target_utilization) > 0.01} {
    error "floorplan: the core does not hold FINAL_CELL_AREA at [expr {100 * $target_utilization}]%; DIE_AREA and CORE_AREA are not derived from it"
}
if {$growth < 1.0 || $growth > 1.25} {
    puts "floorplan: WARNING FINAL_CELL_AREA is [format %.3f $growth] times the netlist's cells, outside the 1.00 to 1.25 seen from netlist to route; renew it"
}

# The flow's macro placer soft-blocks the macros and every channel between
# them with their halos, which would keep the capture registers away from
# the SRAM pins. Where it has run already, its blockages go and the macros,
# which it has locked, are placed again; where it runs later, it finds the
# macros fixed and, with no halo, blocks nothing.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach name [concat $bank_names [list $grid_name]] {
    [$block findInst $name] setPlacementStatus UNPLACED
}
