# Global routing demand against capacity by region of the floorplan
#
#   DESIGN_FILE=build/flow/results/ihp-sg13g2/habu_sdu/base/5_1_grt.odb \
#   CONGESTION_REPORT=build/flow/reports/ihp-sg13g2/habu_sdu/base/congestion.rpt \
#   <layout tool> -exit scripts/route_demand.tcl
#
# Run from the repository's top folder. DESIGN_FILE is a database written
# after global routing, which holds the global router's route guides.
# CONGESTION_REPORT is optional: the global router's overflow report of the
# same run. FLOW_CONFIG names the flow's settings (default flow/config.mk).
#
# Method
#
# - Routing layers: the lowest and highest signal routing layers that the
#   database holds (set by the flow from MIN_ROUTING_LAYER and
#   MAX_ROUTING_LAYER in the flow's settings).
# - Adjustment of each layer (the share of capacity held back): the value
#   that the database holds for the layer, which is the last one set before
#   the global router ran. The flow sets them in two files that the flow's
#   settings name: the global routing settings file (flow/fastroute.tcl),
#   read at floorplan, then the pre-global-route hook
#   (flow/route/pre_global_route.tcl), which overrides some layers. The
#   script reads both files as well (last setting wins), prints their values
#   beside the database's, and notes any difference; the database's values
#   are the ones used, as they are what the global router ran with.
# - Gcells: the database's gcell grid. Each grid line starts a gcell, which
#   ends at the next line or, for the last one, at the die edge.
# - Demand of a gcell on a layer: the number of distinct signal nets (clock
#   nets included, power and ground nets left out) with a route guide on
#   that layer that overlaps the gcell with non-zero area. A guide box that
#   spans several gcells counts in each of them; a net counts once per gcell
#   and layer, however many of its guides cover it. The global router also
#   writes a one-gcell guide where a net reaches a pin and on both layers of
#   each via, so this demand counts pin access and layer changes as well as
#   wires along the layer. On Metal1 and Metal2, where most guides are pin
#   guides, it reads well above the global router's own track usage.
# - Capacity of a gcell on a layer: the number of the layer's tracks in its
#   preferred direction that cross the gcell (horizontal tracks whose y lies
#   in [yMin, yMax) of the gcell, vertical tracks whose x lies in
#   [xMin, xMax)), times (1 - adjustment). The raw track count is printed
#   too. Capacity is not reduced for macro obstructions or power-grid
#   stripes, which the global router does deduct: over the SRAMs (whose
#   views obstruct Metal1 to Metal4) most of these tracks cannot be used.
#   Capacity is not rounded; a gcell is over capacity on a layer when its
#   demand is greater than that value.
# - Regions, from the SRAM instances (the macro master with the most
#   instances gives the banks, split into a west and an east column at the
#   core's centre; the remaining macro is the grid SRAM) and from the die.
#   A gcell belongs to the first region that holds its centre, in this
#   order:
#     over the banks, over the grid SRAM (centre inside an SRAM's box);
#     west and east edge strips (between a column and the die's west or
#       east edge, full height);
#     centre band north, middle and south (between the columns, full die
#       height, cut into thirds);
#     rows below the west column (beside the grid SRAM) and below the east
#       column (under the column's lowest bank);
#     channels between the banks of the west and of the east column;
#     rows above the west and the east column (above the top bank, up to
#       the die edge).
#   The regions cover the die once.
# - Each region and layer: gcells, demand, capacity, tracks, demand over
#   capacity in percent, and gcells over capacity. Then one line for each
#   region over all layers, where "over" counts gcells that are over
#   capacity on at least one layer.
# - Overflow report: each entry (direction, nets, capacity, usage,
#   congestion, box) counts in the region that holds its box's centre; the
#   script sums the entries and their congestion (overflow in tracks) by
#   region. Empty lines are skipped; any other line that does not parse, or
#   an entry left incomplete, stops the script.
#
# Any missing input (design file, settings files, routing layers, gcell
# grid, tracks on a layer, SRAMs, route guides, a named overflow report)
# ends the script with exit code 1 and a message.

proc fail {message} {
    puts stderr "route_demand: ERROR: $message"
    exit 1
}

# Settings files ------------------------------------------------------------

# Value of "export NAME = VALUE" in the flow's settings
proc config_value {lines name} {
    foreach line $lines {
        if {[regexp "^\\s*export\\s+$name\\s*\\??:?=\\s*(\\S+)\\s*$" $line -> value]} {
            return $value
        }
    }
    fail "$name is not set in the flow's settings"
}

proc read_lines {path what} {
    if {![file readable $path]} {
        fail "$what '$path' does not exist or cannot be read"
    }
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

set config_file flow/config.mk
if {[info exists ::env(FLOW_CONFIG)]} {
    set config_file $::env(FLOW_CONFIG)
}
set config_lines [read_lines $config_file "flow settings"]
set config_min_layer [config_value $config_lines MIN_ROUTING_LAYER]
set config_max_layer [config_value $config_lines MAX_ROUTING_LAYER]
set adjustment_files [list \
    [config_value $config_lines FASTROUTE_TCL] \
    [config_value $config_lines PRE_GLOBAL_ROUTE_TCL]]

if {![info exists ::env(DESIGN_FILE)] || ![file readable $::env(DESIGN_FILE)]} {
    fail "DESIGN_FILE is not set or cannot be read"
}
set congestion_report ""
if {[info exists ::env(CONGESTION_REPORT)] && $::env(CONGESTION_REPORT) ne ""} {
    set congestion_report $::env(CONGESTION_REPORT)
    if {![file readable $congestion_report]} {
        fail "CONGESTION_REPORT '$congestion_report' does not exist or cannot be read"
    }
}

read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
if {$block eq "" || $block eq "NULL"} {
    fail "no block in $::env(DESIGN_FILE)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers and adjustments ---------------------------------------------

set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level < 1 || $max_level < $min_level} {
    fail "the database holds no signal routing layers (min $min_level, max $max_level)"
}
set levels {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set level [$layer getRoutingLevel]
    if {$level >= $min_level && $level <= $max_level} {
        lappend levels $level
        set layer_of($level) $layer
        set name_of($level) [$layer getName]
        set level_of([$layer getName]) $level
        set adjustment($level) [$layer getLayerAdjustment]
        set direction($level) [$layer getDirection]
    }
}
set levels [lsort -integer $levels]
if {[llength $levels] != $max_level - $min_level + 1} {
    fail "routing levels $min_level to $max_level are not all in the technology"
}

# Adjustments as the settings files give them, the later file winning
foreach level $levels {
    set file_adjustment($level) "-"
}
foreach path $adjustment_files {
    foreach line [read_lines $path "adjustment file"] {
        if {![regexp {^\s*set_global_routing_layer_adjustment\s} $line]} {
            continue
        }
        if {![regexp {^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)\s*$} \
                  $line -> target value]} {
            fail "$path: cannot read the adjustment in '$line'"
        }
        if {[regexp {^\$::env\((\w+)\)-\$::env\((\w+)\)$} $target -> low high]} {
            set target "[config_value $config_lines $low]-[config_value $config_lines $high]"
        }
        if {[regexp {^\$::env\((\w+)\)$} $value -> name]} {
            set value [config_value $config_lines $name]
        }
        if {$target eq "*"} {
            set targets $levels
        } elseif {[regexp {^(\w+)-(\w+)$} $target -> low high]} {
            if {![info exists level_of($low)] || ![info exists level_of($high)]} {
                fail "$path: layer range '$target' is outside the routing layers"
            }
            set targets {}
            for {set level $level_of($low)} {$level <= $level_of($high)} {incr level} {
                lappend targets $level
            }
        } elseif {[info exists level_of($target)]} {
            set targets [list $level_of($target)]
        } else {
            fail "$path: layer '$target' is not a routing layer"
        }
        if {![string is double -strict $value]} {
            fail "$path: adjustment '$value' is not a number"
        }
        foreach level $targets {
            set file_adjustment($level) $value
        }
    }
}

puts "Design: $::env(DESIGN_FILE)"
puts "Routing layers in the database: $name_of($min_level) to $name_of($max_level)\
      (flow settings: $config_min_layer to $config_max_layer)"
if {$name_of($min_level) ne $config_min_layer || $name_of($max_level) ne $config_max_layer} {
    puts "NOTE: the routing layers differ from the flow settings; the database's are used"
}
puts "Adjustments (share of capacity held back), from the database; files: [join $adjustment_files {, }]"
puts [format "  %-8s %-10s %8s %8s" Layer Direction Database Files]
foreach level $levels {
    set used [format %.3f $adjustment($level)]
    set from_files $file_adjustment($level)
    if {$from_files ne "-"} {
        set from_files [format %.3f $from_files]
    }
    set note ""
    if {$from_files ne $used} {
        set note "  NOTE: differs; the database's value is used"
    }
    puts [format "  %-8s %-10s %8s %8s%s" $name_of($level) $direction($level) $used $from_files $note]
}

# Gcell grid ------------------------------------------------------------------

set grid [$block getGCellGrid]
if {$grid eq "" || $grid eq "NULL"} {
    fail "the database has no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] == 0 || [llength $grid_y] == 0} {
    fail "the gcell grid has no lines"
}
set nx [llength $grid_x]
set ny [llength $grid_y]
# Gcell bounds: each line to the next, the last one to the die edge
set x_bounds [concat $grid_x [list [$die xMax]]]
set y_bounds [concat $grid_y [list [$die yMax]]]

# Index of the gcell that holds a coordinate, clamped to the grid
proc cell_index {lines count coordinate} {
    set index [lsearch -integer -sorted -bisect $lines $coordinate]
    if {$index < 0} {
        return 0
    }
    if {$index >= $count} {
        return [expr {$count - 1}]
    }
    return $index
}

# Tracks ------------------------------------------------------------------------

# Number of tracks of the patterns {origin count step ...} in [low, high)
proc tracks_in {patterns low high} {
    set total 0
    foreach {origin count step} $patterns {
        if {$count <= 0} {
            continue
        }
        if {$step <= 0} {
            if {$origin >= $low && $origin < $high} {
                incr total
            }
            continue
        }
        set last [expr {$origin + ($count - 1) * $step}]
        set first_k [expr {$low <= $origin ? 0 : ($low - $origin + $step - 1) / $step}]
        set end_k [expr {$high > $last ? $count : ($high - $origin + $step - 1) / $step}]
        if {$high <= $origin} {
            set end_k 0
        }
        if {$end_k > $first_k} {
            incr total [expr {$end_k - $first_k}]
        }
    }
    return $total
}

foreach level $levels {
    set track_grid [$block findTrackGrid $layer_of($level)]
    if {$track_grid eq "" || $track_grid eq "NULL"} {
        fail "no tracks on layer $name_of($level)"
    }
    set patterns {}
    if {$direction($level) eq "HORIZONTAL"} {
        for {set i 0} {$i < [$track_grid getNumGridPatternsY]} {incr i} {
            lappend patterns {*}[$track_grid getGridPatternY $i]
        }
        set bounds $y_bounds
        set count $ny
    } elseif {$direction($level) eq "VERTICAL"} {
        for {set i 0} {$i < [$track_grid getNumGridPatternsX]} {incr i} {
            lappend patterns {*}[$track_grid getGridPatternX $i]
        }
        set bounds $x_bounds
        set count $nx
    } else {
        fail "layer $name_of($level) has no preferred direction"
    }
    # Raw tracks per gcell row (horizontal layer) or column (vertical layer)
    set line_tracks($level) {}
    set layer_total 0
    for {set i 0} {$i < $count} {incr i} {
        set tracks [tracks_in $patterns [lindex $bounds $i] [lindex $bounds [expr {$i + 1}]]]
        lappend line_tracks($level) $tracks
        incr layer_total $tracks
    }
    if {$layer_total == 0} {
        fail "no tracks in the preferred direction on layer $name_of($level)"
    }
}

# SRAMs and regions ---------------------------------------------------------------

set macros_by_master [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros_by_master [[$inst getMaster] getName] $inst
    }
}
if {[dict size $macros_by_master] == 0} {
    fail "the design has no SRAMs"
}
set bank_master ""
dict for {master insts} $macros_by_master {
    if {$bank_master eq "" || [llength $insts] > [llength [dict get $macros_by_master $bank_master]]} {
        set bank_master $master
    }
}
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set boxes(west) {}
set boxes(east) {}
foreach inst [dict get $macros_by_master $bank_master] {
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < $core_centre_x ? "west" : "east"}]
    lappend boxes($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set per_column [expr {$::env(BANK_COUNT) / 2}]
if {[llength $boxes(west)] != $per_column || [llength $boxes(east)] != $per_column} {
    fail "expected $per_column banks ($bank_master) in each column, found\
          [llength $boxes(west)] west and [llength $boxes(east)] east"
}
set grid_boxes {}
dict for {master insts} $macros_by_master {
    if {$master eq $bank_master} {
        continue
    }
    foreach inst $insts {
        set box [$inst getBBox]
        lappend grid_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $grid_boxes] != 1} {
    fail "expected one grid SRAM besides the banks, found [llength $grid_boxes]"
}
foreach side {west east} {
    set x1($side) [tcl::mathfunc::min {*}[lmap b $boxes($side) {lindex $b 0}]]
    set x2($side) [tcl::mathfunc::max {*}[lmap b $boxes($side) {lindex $b 2}]]
    set bottom($side) [tcl::mathfunc::min {*}[lmap b $boxes($side) {lindex $b 1}]]
    set top($side) [tcl::mathfunc::max {*}[lmap b $boxes($side) {lindex $b 3}]]
}
if {$x2(west) >= $x1(east)} {
    fail "the bank columns overlap in x"
}
set die_height [expr {[$die yMax] - [$die yMin]}]
set third_1 [expr {[$die yMin] + $die_height / 3.0}]
set third_2 [expr {[$die yMin] + 2.0 * $die_height / 3.0}]

set region_keys {
    band_north band_middle band_south
    below_east below_west
    channels_west channels_east
    edge_west edge_east
    above_west above_east
    over_banks over_grid_sram
}
array set region_label {
    band_north      "centre band, north third"
    band_middle     "centre band, middle third"
    band_south      "centre band, south third"
    below_east      "rows below the east column"
    below_west      "rows below the west column (beside G)"
    channels_west   "channels between west banks"
    channels_east   "channels between east banks"
    edge_west       "strip, west column to die edge"
    edge_east       "strip, east column to die edge"
    above_west      "rows above the west column"
    above_east      "rows above the east column"
    over_banks      "over the banks"
    over_grid_sram  "over the grid SRAM G"
}

proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
            return 1
        }
    }
    return 0
}

proc region_of {x y} {
    global boxes grid_boxes x1 x2 bottom top third_1 third_2
    if {[inside [concat $boxes(west) $boxes(east)] $x $y]} {
        return over_banks
    }
    if {[inside $grid_boxes $x $y]} {
        return over_grid_sram
    }
    if {$x < $x1(west)} {
        return edge_west
    }
    if {$x >= $x2(east)} {
        return edge_east
    }
    if {$x >= $x2(west) && $x < $x1(east)} {
        if {$y >= $third_2} {
            return band_north
        }
        if {$y >= $third_1} {
            return band_middle
        }
        return band_south
    }
    set side [expr {$x < $x2(west) ? "west" : "east"}]
    if {$y < $bottom($side)} {
        return below_$side
    }
    if {$y >= $top($side)} {
        return above_$side
    }
    return channels_$side
}

# Region of each gcell, by its centre; index = iy * nx + ix
set cell_region {}
for {set iy 0} {$iy < $ny} {incr iy} {
    set cy [expr {([lindex $y_bounds $iy] + [lindex $y_bounds [expr {$iy + 1}]]) / 2.0}]
    for {set ix 0} {$ix < $nx} {incr ix} {
        set cx [expr {([lindex $x_bounds $ix] + [lindex $x_bounds [expr {$ix + 1}]]) / 2.0}]
        lappend cell_region [region_of $cx $cy]
    }
}

# Demand from the route guides ----------------------------------------------------

foreach level $levels {
    set demand($level) [lrepeat [expr {$nx * $ny}] 0]
}
set nets_with_guides 0
set guides_counted 0
set guides_off_layers 0
set supply_nets_with_guides 0
foreach net [$block getNets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
        continue
    }
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        incr supply_nets_with_guides
        continue
    }
    incr nets_with_guides
    array unset seen
    foreach guide $guides {
        set level [[$guide getLayer] getRoutingLevel]
        if {![info exists demand($level)]} {
            incr guides_off_layers
            continue
        }
        incr guides_counted
        set box [$guide getBox]
        set bx1 [$box xMin]
        set by1 [$box yMin]
        set bx2 [$box xMax]
        set by2 [$box yMax]
        set ix1 [cell_index $grid_x $nx $bx1]
        set iy1 [cell_index $grid_y $ny $by1]
        # The last gcell that the box overlaps with non-zero area
        set ix2 [expr {$bx2 > $bx1 ? [cell_index $grid_x $nx [expr {$bx2 - 1}]] : $ix1}]
        set iy2 [expr {$by2 > $by1 ? [cell_index $grid_y $ny [expr {$by2 - 1}]] : $iy1}]
        for {set iy $iy1} {$iy <= $iy2} {incr iy} {
            for {set ix $ix1} {$ix <= $ix2} {incr ix} {
                set index [expr {$iy * $nx + $ix}]
                if {![info exists seen($level,$index)]} {
                    set seen($level,$index) 1
                    lset demand($level) $index [expr {[lindex $demand($level) $index] + 1}]
                }
            }
        }
    }
}
if {$guides_counted == 0} {
    fail "no route guides on the routing layers in $::env(DESIGN_FILE)\
          (a database written after global routing is needed)"
}

# Sums by region and layer ---------------------------------------------------------

foreach key $region_keys {
    set region_cells($key) 0
    set region_over_any($key) 0
    foreach level $levels {
        foreach quantity {demand capacity tracks over} {
            set sum($key,$level,$quantity) 0
        }
    }
}
set over_any [lrepeat [expr {$nx * $ny}] 0]
for {set iy 0} {$iy < $ny} {incr iy} {
    for {set ix 0} {$ix < $nx} {incr ix} {
        set index [expr {$iy * $nx + $ix}]
        set key [lindex $cell_region $index]
        incr region_cells($key)
        set any 0
        foreach level $levels {
            if {$direction($level) eq "HORIZONTAL"} {
                set tracks [lindex $line_tracks($level) $iy]
            } else {
                set tracks [lindex $line_tracks($level) $ix]
            }
            set capacity [expr {$tracks * (1.0 - $adjustment($level))}]
            set cell_demand [lindex $demand($level) $index]
            set sum($key,$level,demand) [expr {$sum($key,$level,demand) + $cell_demand}]
            set sum($key,$level,capacity) [expr {$sum($key,$level,capacity) + $capacity}]
            set sum($key,$level,tracks) [expr {$sum($key,$level,tracks) + $tracks}]
            if {$cell_demand > $capacity} {
                incr sum($key,$level,over)
                set any 1
            }
        }
        if {$any} {
            incr region_over_any($key)
        }
    }
}

proc percent {part whole} {
    if {$whole <= 0} {
        return "-"
    }
    return [format %.1f [expr {100.0 * $part / $whole}]]
}

puts ""
puts "Gcell grid: $nx x $ny gcells, $nx columns from x = [format %.2f [expr {double([lindex $grid_x 0]) / $dbu}]] um,\
      $ny rows from y = [format %.2f [expr {double([lindex $grid_y 0]) / $dbu}]] um"
puts "Route guides: $guides_counted on the routing layers, of $nets_with_guides signal and clock nets;\
      $guides_off_layers on other layers (not counted); $supply_nets_with_guides power or ground nets with guides (left out)"
puts "Banks ($bank_master): west column x [format %.2f [expr {double($x1(west)) / $dbu}]] to\
      [format %.2f [expr {double($x2(west)) / $dbu}]] um, east column x\
      [format %.2f [expr {double($x1(east)) / $dbu}]] to [format %.2f [expr {double($x2(east)) / $dbu}]] um"
puts ""
puts "Demand and capacity by region and layer (capacity = tracks x (1 - adjustment))"
set row_format "%-38s %-7s %7s %9s %11s %9s %7s %6s"
puts [format $row_format Region Layer GCells Demand Capacity Tracks Use% Over]
foreach key $region_keys {
    foreach level $levels {
        puts [format $row_format $region_label($key) $name_of($level) $region_cells($key) \
                  $sum($key,$level,demand) [format %.1f $sum($key,$level,capacity)] \
                  $sum($key,$level,tracks) \
                  [percent $sum($key,$level,demand) $sum($key,$level,capacity)] \
                  $sum($key,$level,over)]
    }
}

puts ""
puts "All layers together (Over: gcells over capacity on at least one layer)"
puts [format $row_format Region Layers GCells Demand Capacity Tracks Use% Over]
set die_totals {0 0 0 0 0}
foreach key $region_keys {
    set total_demand 0
    set total_capacity 0.0
    set total_tracks 0
    foreach level $levels {
        incr total_demand $sum($key,$level,demand)
        set total_capacity [expr {$total_capacity + $sum($key,$level,capacity)}]
        incr total_tracks $sum($key,$level,tracks)
    }
    puts [format $row_format $region_label($key) all $region_cells($key) $total_demand \
              [format %.1f $total_capacity] $total_tracks \
              [percent $total_demand $total_capacity] $region_over_any($key)]
    lassign $die_totals c d k t o
    set die_totals [list [expr {$c + $region_cells($key)}] [expr {$d + $total_demand}] \
                        [expr {$k + $total_capacity}] [expr {$t + $total_tracks}] \
                        [expr {$o + $region_over_any($key)}]]
}
lassign $die_totals c d k t o
puts [format $row_format "whole die" all $c $d [format %.1f $k] $t [percent $d $k] $o]
if {$c != $nx * $ny} {
    fail "the regions hold $c gcells, the grid [expr {$nx * $ny}]"
}

# Overflow report -------------------------------------------------------------------

puts ""
if {$congestion_report eq ""} {
    puts "Overflow report: not given (CONGESTION_REPORT is unset or empty: the global router wrote none for this run); not read"
    exit 0
}

foreach key $region_keys {
    set entries($key,Horizontal) 0
    set entries($key,Vertical) 0
    set overflow($key) 0
}
set layers_named {}
set state none
set line_number 0
foreach line [read_lines $congestion_report "overflow report"] {
    incr line_number
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> entry_direction]} {
        if {$state ne "none"} {
            fail "$congestion_report:$line_number: new entry before the last one ended"
        }
        set state type
    } elseif {[regexp {^\tsrcs:( net:\S+)*\s*$} $line]} {
        if {$state ne "type"} {
            fail "$congestion_report:$line_number: nets out of place"
        }
        set state srcs
    } elseif {[regexp {^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} \
                   $line -> entry_capacity entry_usage entry_congestion]} {
        if {$state ne "srcs"} {
            fail "$congestion_report:$line_number: comment out of place"
        }
        set state comment
    } elseif {[regexp {^\tbbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer (\S+)$} \
                   $line -> ex1 ey1 ex2 ey2 entry_layer]} {
        if {$state ne "comment"} {
            fail "$congestion_report:$line_number: box out of place"
        }
        set ix [cell_index $grid_x $nx [expr {round(($ex1 + $ex2) / 2.0 * $dbu)}]]
        set iy [cell_index $grid_y $ny [expr {round(($ey1 + $ey2) / 2.0 * $dbu)}]]
        set key [lindex $cell_region [expr {$iy * $nx + $ix}]]
        incr entries($key,$entry_direction)
        incr overflow($key) $entry_congestion
        if {$entry_layer ne "-" && [lsearch -exact $layers_named $entry_layer] < 0} {
            lappend layers_named $entry_layer
        }
        set state none
    } else {
        fail "$congestion_report:$line_number: line not understood: '$line'"
    }
}
if {$state ne "none"} {
    fail "$congestion_report: the last entry is incomplete"
}

puts "Overflow report: $congestion_report"
puts "(each entry by the centre of its box; Congestion: sum of the entries' congestion values, in tracks)"
set overflow_format "%-38s %8s %11s %9s %11s"
puts [format $overflow_format Region Entries Horizontal Vertical Congestion]
set total_entries 0
set total_overflow 0
foreach key $region_keys {
    set count [expr {$entries($key,Horizontal) + $entries($key,Vertical)}]
    incr total_entries $count
    incr total_overflow $overflow($key)
    puts [format $overflow_format $region_label($key) $count $entries($key,Horizontal) \
              $entries($key,Vertical) $overflow($key)]
}
puts [format $overflow_format "whole die" $total_entries "" "" $total_overflow]
if {[llength $layers_named]} {
    puts "Entries name the layers: [join $layers_named {, }]"
} else {
    puts "No entry names a layer (the report gives '-')."
}
exit 0
