# Nets across the overflowing gcell edges of a global route, by bus and by unit
#
# The congestion report names, for each gcell edge whose usage exceeds the
# adjusted capacity on some layer, the direction, the capacity and usage
# summed over the layers of that direction, the tracks over capacity and the
# nets that use the edge. Its bounding box is the gcell west (horizontal
# edges) or south (vertical edges) of the edge. This script groups the edges
# by area, counts the nets that cross them from the routing guides, per
# layer, and sorts each net by bus and by unit: it follows the net through
# gates, up to CONE_DEPTH cells each way, to its start points (register and
# SRAM outputs, ties, input pins) and end points (register and SRAM inputs,
# output pins). A start or end point takes the unit of its instance path
# (u_lane_0, u_regs, u_bankrd_3, ...), spare cells the unit "spares", and a
# pin the name of its bus. Nets with no start or end point, or with one of
# no known unit, are counted as not assigned.
#
# Buses, first rule that holds: clock (clock net, or only clock pins at the
# ends); ties; scan enable (from scan_en); scan chain (only scan data pins
# and scan outputs at the ends); reset and test mode; the sample bus by
# stage (smp_in pins, u_smp_pipe stages, smp_out pins); SRAM write data,
# bit mask, or address and enables (an SRAM input among the ends, named with
# the start units); SRAM read data to the capture registers; bank read data
# from the capture registers to the lane and u_regs, or to the lane's read
# multiplexer alone; the memory port's read return (capture registers or
# read stages to u_regs); logic within one unit; logic between units.
#
# Environment:
#   CONGESTION_REPORT  congestion report of the global route (required)
#   DESIGN_FILE        database holding the guides of the same route
#                      (5_1_grt.odb for the last report of the global route
#                      step; required)
#   GRT_LOG            optional: that step's log; the tracks over capacity
#                      summed over the report must equal those of the log
#                      line that comes before the report's "wrote" line, and
#                      the layer adjustments are read from it
#   NET_SOURCE         guides (default): the nets of each edge come from the
#                      guides and must be those that the report lists;
#                      report: the report's lists alone, for a report whose
#                      guides the database does not hold; a net then counts
#                      once per edge, at its widest rule, and no layer is known
#   AREAS              areas that group the edges, "name x1 y1 x2 y2" in um,
#                      separated by ";"; an edge falls in the first area that
#                      holds its midpoint, else in "elsewhere". Default: the
#                      mouth of the lower east channel and the east end of
#                      the grid SRAM's street in the release 1.1 floorplan
#   CUTS               optional cross-sections, "name x1 y1 x2 y2" in um,
#                      separated by ";": a vertical line (x1 = x2, snapped to
#                      the nearest gcell boundary) takes the horizontal edges
#                      whose rows lie between y1 and y2, a horizontal line
#                      (y1 = y2) the vertical edges whose columns lie between
#                      x1 and x2. Their nets are sorted as an area's are,
#                      whether or not the report lists the edges (guides only)
#   REPORT_FILE        optional: one tab-separated line per area or cut and
#                      crossing net
#   CONE_DEPTH         logic cells followed each way from a net, buffers and
#                      inverters not counted (default 12)
#
# Fails (exit 1) when an input is missing, a report line or log line cannot
# be parsed, the report lists no edge, its tracks over differ from the log's,
# a report box is off the gcell grid, the database holds no guides
# (NET_SOURCE guides), the guides and the report name different nets or give
# a different usage on an edge, or the report's capacity exceeds the capacity
# before obstructions that the script derives.

proc fail {message} {
    puts stderr "overflow_nets: ERROR $message"
    exit 1
}

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

foreach name {CONGESTION_REPORT DESIGN_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) is missing or unreadable"
    }
}
set report_path $::env(CONGESTION_REPORT)
set net_source [env_or NET_SOURCE guides]
if {$net_source ni {guides report}} {
    fail "NET_SOURCE must be guides or report, not $net_source"
}
set cone_depth [env_or CONE_DEPTH 12]
if {![string is integer -strict $cone_depth] || $cone_depth < 1} {
    fail "CONE_DEPTH must be a positive integer"
}
set areas_text [env_or AREAS "channel_mouth 1400 300 1500 500; street_east_end 700 0 800 30"]
set areas {}
foreach item [split $areas_text ";"] {
    set item [string trim $item]
    if {$item eq ""} {
        continue
    }
    if {[llength $item] != 5 || ![string is double -strict [lindex $item 1]] || ![string is double -strict [lindex $item 2]]
            || ![string is double -strict [lindex $item 3]] || ![string is double -strict [lindex $item 4]]} {
        fail "AREAS item '$item' is not 'name x1 y1 x2 y2'"
    }
    lappend areas $item
}
set area_names [concat [lmap item $areas {lindex $item 0}] elsewhere]
set cuts {}
foreach item [split [env_or CUTS ""] ";"] {
    set item [string trim $item]
    if {$item eq ""} {
        continue
    }
    if {[llength $item] != 5 || ![string is double -strict [lindex $item 1]] || ![string is double -strict [lindex $item 2]]
            || ![string is double -strict [lindex $item 3]] || ![string is double -strict [lindex $item 4]]
            || ([lindex $item 1] != [lindex $item 3] && [lindex $item 2] != [lindex $item 4])} {
        fail "CUTS item '$item' is not 'name x1 y1 x2 y2' with x1 = x2 or y1 = y2"
    }
    if {[lindex $item 0] in $area_names} {
        fail "CUTS item '$item' takes the name of an area"
    }
    lappend cuts $item
}
if {[llength $cuts] && $net_source ne "guides"} {
    fail "CUTS need the guides (NET_SOURCE=guides)"
}

# Congestion report
#
# Each edge takes four lines in this order; any other line is an error.
set entries {}
set handle [open $report_path]
set line_number 0
set state type
while {[gets $handle line] >= 0} {
    incr line_number
    if {$state eq "type" && [regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
        set entry [dict create direction $direction line $line_number]
        set state srcs
    } elseif {$state eq "srcs" && [regexp {^\s+srcs:(.*)$} $line -> sources]} {
        set names {}
        foreach word [split [string trim $sources] " "] {
            if {$word eq ""} {
                continue
            }
            if {![regexp {^net:(.+)$} $word -> name]} {
                fail "$report_path:$line_number: source '$word' is not a net"
            }
            lappend names $name
        }
        dict set entry srcs $names
        set state comment
    } elseif {$state eq "comment" && [regexp {^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $line -> capacity usage over]} {
        dict set entry capacity $capacity
        dict set entry usage $usage
        dict set entry over $over
        set state bbox
    } elseif {$state eq "bbox" && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line \
            -> x1 y1 x2 y2 layer]} {
        dict set entry box [list $x1 $y1 $x2 $y2]
        dict set entry layer $layer
        lappend entries $entry
        set state type
    } else {
        close $handle
        fail "$report_path:$line_number: cannot parse '$line' (expected the $state line of an edge)"
    }
}
close $handle
if {$state ne "type"} {
    fail "$report_path ends inside an edge's lines"
}
if {[llength $entries] == 0} {
    fail "$report_path lists no edge"
}
set report_over 0
foreach entry $entries {
    incr report_over [dict get $entry over]
}

# Log of the step: the count the router gives with the report, and the layer
# adjustments
array set adjustment {}
set log_edges ""
if {[info exists ::env(GRT_LOG)] && $::env(GRT_LOG) ne ""} {
    if {![file readable $::env(GRT_LOG)]} {
        fail "GRT_LOG $::env(GRT_LOG) is missing or unreadable"
    }
    set handle [open $::env(GRT_LOG)]
    set last_count ""
    set found 0
    while {[gets $handle line] >= 0} {
        if {[regexp {GRT-9010\]} $line]} {
            if {![regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> log_edge_count log_tracks]} {
                close $handle
                fail "GRT_LOG: cannot parse '$line'"
            }
            set last_count [list $log_edge_count $log_tracks]
        }
        regexp {GRT-0020\] Min routing layer: (\S+)} $line -> min_layer
        regexp {GRT-0021\] Max routing layer: (\S+)} $line -> max_layer
        if {[regexp {LPN-0155\] Adjustments of layers: (.*)\.$} $line -> text]} {
            foreach item [split $text ","] {
                if {![regexp {^\s*(\S+) (\d+)%$} $item -> layer percent]} {
                    close $handle
                    fail "GRT_LOG: cannot parse the layer adjustment '$item'"
                }
                set adjustment($layer) [expr {$percent / 100.0}]
            }
        }
        if {[regexp {^wrote (\S+) } $line -> written] && [file tail $written] eq [file tail $report_path]} {
            if {$last_count eq ""} {
                close $handle
                fail "GRT_LOG: no overflow count before the report's writing"
            }
            set log_edges $last_count
            set found 1
            break
        }
    }
    close $handle
    if {!$found} {
        fail "GRT_LOG does not record the writing of [file tail $report_path]"
    }
    if {[array size adjustment] == 0} {
        fail "GRT_LOG holds no layer adjustments"
    }
    if {![info exists min_layer] || ![info exists max_layer]} {
        fail "GRT_LOG names no routing layers"
    }
    if {[lindex $log_edges 1] != $report_over} {
        fail "the report's [llength $entries] edges are over by $report_over tracks, the log gives [lindex $log_edges 1]"
    }
}

# Database
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$::env(DESIGN_FILE) has no gcell grid"
}
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
array set column_of {}
array set row_of {}
for {set index 0} {$index <= $columns} {incr index} {
    set column_of([lindex $grid_x $index]) $index
}
for {set index 0} {$index <= $rows} {incr index} {
    set row_of([lindex $grid_y $index]) $index
}

proc to_dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Edge of each report entry: the gcell of the box and its east or north
# neighbour
set edge_keys {}
foreach entry $entries {
    lassign [dict get $entry box] x1 y1 x2 y2
    foreach {value table} [list [to_dbu $x1] column_of [to_dbu $x2] column_of [to_dbu $y1] row_of [to_dbu $y2] row_of] {
        if {![info exists ${table}($value)]} {
            fail "$report_path:[dict get $entry line]: box [dict get $entry box] is off the gcell grid"
        }
    }
    set column $column_of([to_dbu $x1])
    set row $row_of([to_dbu $y1])
    if {$column_of([to_dbu $x2]) != $column + 1 || $row_of([to_dbu $y2]) != $row + 1} {
        fail "$report_path:[dict get $entry line]: box [dict get $entry box] is not one gcell"
    }
    if {[dict get $entry direction] eq "Horizontal"} {
        if {$column + 1 >= $columns} {
            fail "$report_path:[dict get $entry line]: horizontal edge east of the last gcell"
        }
        set key H,$column,$row
        set mid_x [lindex $grid_x [expr {$column + 1}]]
        set mid_y [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]
    } else {
        if {$row + 1 >= $rows} {
            fail "$report_path:[dict get $entry line]: vertical edge north of the last gcell"
        }
        set key V,$column,$row
        set mid_x [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]
        set mid_y [lindex $grid_y [expr {$row + 1}]]
    }
    if {[info exists edge_entry($key)]} {
        fail "$report_path:[dict get $entry line]: edge listed twice"
    }
    set area elsewhere
    foreach item $areas {
        lassign $item name ax1 ay1 ax2 ay2
        if {$mid_x >= [to_dbu $ax1] && $mid_x <= [to_dbu $ax2] && $mid_y >= [to_dbu $ay1] && $mid_y <= [to_dbu $ay2]} {
            set area $name
            break
        }
    }
    dict set entry key $key
    dict set entry mid [list $mid_x $mid_y]
    dict set entry area $area
    set edge_entry($key) $entry
    lappend edge_keys $key
}

# Edges of the cut lines
proc nearest_index {values target} {
    set best 0
    for {set index 1} {$index < [llength $values]} {incr index} {
        if {abs([lindex $values $index] - $target) < abs([lindex $values $best] - $target)} {
            set best $index
        }
    }
    return $best
}
array set wanted {}
foreach key $edge_keys {
    set wanted($key) 1
}
array set cut_edges {}
foreach item $cuts {
    lassign $item name x1 y1 x2 y2
    set keys {}
    if {$x1 == $x2} {
        set boundary [nearest_index $grid_x [to_dbu $x1]]
        if {$boundary == 0 || $boundary == $columns} {
            fail "cut $name lies on the die edge"
        }
        for {set row 0} {$row < $rows} {incr row} {
            set centre [expr {([lindex $grid_y $row] + [lindex $grid_y [expr {$row + 1}]]) / 2}]
            if {$centre >= [to_dbu [expr {min($y1, $y2)}]] && $centre <= [to_dbu [expr {max($y1, $y2)}]]} {
                lappend keys H,[expr {$boundary - 1}],$row
            }
        }
    } else {
        set boundary [nearest_index $grid_y [to_dbu $y1]]
        if {$boundary == 0 || $boundary == $rows} {
            fail "cut $name lies on the die edge"
        }
        for {set column 0} {$column < $columns} {incr column} {
            set centre [expr {([lindex $grid_x $column] + [lindex $grid_x [expr {$column + 1}]]) / 2}]
            if {$centre >= [to_dbu [expr {min($x1, $x2)}]] && $centre <= [to_dbu [expr {max($x1, $x2)}]]} {
                lappend keys V,$column,[expr {$boundary - 1}]
            }
        }
    }
    if {[llength $keys] == 0} {
        fail "cut $name crosses no gcell edge"
    }
    set cut_edges($name) $keys
    foreach key $keys {
        set wanted($key) 1
    }
}

# Routing layers (from the log, else those that hold guides), pitches and
# the capacity each layer would have with no obstruction: tracks in the
# gcell less the layer adjustment (from the log)
if {[info exists min_layer]} {
    foreach name [list $min_layer $max_layer] {
        if {[$tech findLayer $name] eq "NULL"} {
            fail "GRT_LOG names the routing layer $name, which the database lacks"
        }
    }
    set lowest [[$tech findLayer $min_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_layer] getRoutingLevel]
} elseif {$net_source eq "guides"} {
    set lowest 1000
    set highest 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            set lowest [expr {min($lowest, $level)}]
            set highest [expr {max($highest, $level)}]
        }
    }
} else {
    fail "NET_SOURCE=report needs GRT_LOG for the routing layers"
}
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
        lappend routing_layers [$layer getName]
        set layer_object([$layer getName]) $layer
        set layer_direction([$layer getName]) [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
        set layer_pitch([$layer getName]) [$layer getPitch]
    }
}

proc track_count {layer low high} {
    set grid [$::block findTrackGrid $::layer_object($layer)]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer"
    }
    set tracks [expr {$::layer_direction($layer) eq "H" ? [$grid getGridY] : [$grid getGridX]}]
    set count 0
    foreach track $tracks {
        if {$track >= $low && $track < $high} {
            incr count
        }
    }
    return $count
}

proc nominal_capacity {key layer} {
    lassign [split $key ,] direction column row
    if {$::layer_direction($layer) ne $direction} {
        return 0
    }
    if {$direction eq "H"} {
        set low [lindex $::grid_y $row]
        set high [lindex $::grid_y [expr {$row + 1}]]
    } else {
        set low [lindex $::grid_x $column]
        set high [lindex $::grid_x [expr {$column + 1}]]
    }
    set cache_key $layer,$low,$high
    if {![info exists ::adjustment($layer)]} {
        fail "the log gives no adjustment for $layer"
    }
    if {![info exists ::capacity_cache($cache_key)]} {
        set ::capacity_cache($cache_key) [expr {int(floor([track_count $layer $low $high] * (1.0 - $::adjustment($layer)) + 1e-9))}]
    }
    return $::capacity_cache($cache_key)
}

# Tracks that a net takes on a layer: under a non-default rule, its width and
# its spacing on both sides, in tracks (the report's usage bears this out:
# the script stops where the usage from the guides differs from it)
proc net_weight {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 1
    }
    foreach layer_rule [$rule getLayerRules] {
        if {[[$layer_rule getLayer] getName] eq $layer} {
            return [expr {int(ceil(double([$layer_rule getWidth] + 2 * [$layer_rule getSpacing]) / $::layer_pitch($layer)))}]
        }
    }
    return 1
}

# Crossings: for each report edge, the nets and layers that cross it
array set crossing {}
if {$net_source eq "guides"} {
    set guide_count 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            incr guide_count
            set box [$guide getBox]
            foreach value [list [$box xMin] [$box xMax]] {
                if {![info exists column_of($value)]} {
                    fail "guide of [$net getName] at x [um $value] is off the gcell grid"
                }
            }
            foreach value [list [$box yMin] [$box yMax]] {
                if {![info exists row_of($value)]} {
                    fail "guide of [$net getName] at y [um $value] is off the gcell grid"
                }
            }
            set c1 $column_of([$box xMin])
            set c2 [expr {$column_of([$box xMax]) - 1}]
            set r1 $row_of([$box yMin])
            set r2 [expr {$row_of([$box yMax]) - 1}]
            set layer [[$guide getLayer] getName]
            for {set column $c1} {$column < $c2} {incr column} {
                for {set row $r1} {$row <= $r2} {incr row} {
                    if {[info exists wanted(H,$column,$row)]} {
                        lappend crossing(H,$column,$row) [list $net $layer]
                    }
                }
            }
            for {set row $r1} {$row < $r2} {incr row} {
                for {set column $c1} {$column <= $c2} {incr column} {
                    if {[info exists wanted(V,$column,$row)]} {
                        lappend crossing(V,$column,$row) [list $net $layer]
                    }
                }
            }
        }
    }
    if {$guide_count == 0} {
        fail "$::env(DESIGN_FILE) holds no routing guides; use the global route's database or NET_SOURCE=report"
    }
    # The guides must name the nets that the report names
    set mismatched {}
    foreach key $edge_keys {
        set from_guides [lsort -unique [lmap item [expr {[info exists crossing($key)] ? $crossing($key) : {}}] {[lindex $item 0] getName}]]
        set from_report [lsort -unique [dict get $edge_entry($key) srcs]]
        if {$from_guides ne $from_report} {
            lappend mismatched "[dict get $edge_entry($key) direction] [dict get $edge_entry($key) box]:\
                guides [llength $from_guides], report [llength $from_report] nets"
        }
    }
    if {[llength $mismatched]} {
        foreach item [lrange $mismatched 0 9] {
            puts stderr "overflow_nets: $item"
        }
        fail "on [llength $mismatched] of [llength $edge_keys] edges the guides name other nets than the report:\
            the database is not that of the report"
    }
    puts "overflow_nets: $guide_count guides read; on all [llength $edge_keys] edges they name the report's nets"
} else {
    set missing 0
    foreach key $edge_keys {
        foreach name [dict get $edge_entry($key) srcs] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                incr missing
                lappend crossing($key) [list "missing:$name" -]
            } else {
                lappend crossing($key) [list $net -]
            }
        }
    }
    puts "overflow_nets: nets taken from the report's lists; $missing net crossings name nets that the database lacks"
}

# Usage from the crossings against the report's usage
set usage_mismatch {}
foreach key $edge_keys {
    if {$net_source ne "guides"} {
        break
    }
    set usage 0
    foreach item [expr {[info exists crossing($key)] ? $crossing($key) : {}}] {
        lassign $item net layer
        incr usage [net_weight $net $layer]
    }
    dict set edge_entry($key) guide_usage $usage
    if {$usage != [dict get $edge_entry($key) usage]} {
        lappend usage_mismatch "[dict get $edge_entry($key) box] report [dict get $edge_entry($key) usage] guides $usage"
    }
}

# Units, start and end points

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc unit_of_instance {name} {
    set name [plain $name]
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        return $unit
    }
    if {[string match spare_* $name]} {
        return spares
    }
    return ?
}

proc unit_of_port {name} {
    regsub {\[[0-9]+\]$} [plain $name] {} base
    return "pins $base"
}

proc is_skipped {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_ANTENNACELL CORE_SPACER} || [string match sg13g2_decap* [[$inst getMaster] getName]]}]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

# Start points: {unit object pin kind}. Buffers and inverters do not count
# towards the depth.
proc start_points {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found [list [unit_of_port [$bterm getName]] [plain [$bterm getName]] - port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_gate $inst]} {
                set master [$inst getMaster]
                set kind [expr {[$master isBlock] ? "sram" : ([$master isSequential] ? "register" : "tie")}]
                lappend found [list [unit_of_instance [$inst getName]] [plain [$inst getName]] [pin_name $iterm] $kind]
                continue
            }
            set next_depth [expr {[is_buffer $inst] ? $depth : $depth + 1}]
            if {$next_depth > $::cone_depth} {
                lappend found [list (cut) [plain [$inst getName]] [pin_name $iterm] cut]
                continue
            }
            foreach input [$inst getITerms] {
                set input_net [$input getNet]
                if {[$input isInputSignal] && $input_net ne "NULL" && ![dict exists $seen $input_net]} {
                    dict set seen $input_net 1
                    lappend queue [list $input_net $next_depth]
                }
            }
        }
    }
    return $found
}

# End points: {unit object pin kind}. A gate whose output drives nothing
# (a spare gate) is an end point itself.
proc end_points {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend found [list [unit_of_port [$bterm getName]] [plain [$bterm getName]] - port]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_skipped $inst]} {
                continue
            }
            if {![is_gate $inst]} {
                set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
                lappend found [list [unit_of_instance [$inst getName]] [plain [$inst getName]] [pin_name $iterm] $kind]
                continue
            }
            set next_depth [expr {[is_buffer $inst] ? $depth : $depth + 1}]
            if {$next_depth > $::cone_depth} {
                lappend found [list (cut) [plain [$inst getName]] [pin_name $iterm] cut]
                continue
            }
            set driven 0
            foreach output [$inst getITerms] {
                set output_net [$output getNet]
                if {[$output isOutputSignal] && $output_net ne "NULL"} {
                    set driven 1
                    if {![dict exists $seen $output_net]} {
                        dict set seen $output_net 1
                        lappend queue [list $output_net $next_depth]
                    }
                }
            }
            if {!$driven} {
                lappend found [list [unit_of_instance [$inst getName]] [plain [$inst getName]] [pin_name $iterm] open]
            }
        }
    }
    return $found
}

proc units_text {points} {
    set units [lsort -unique [lmap point $points {expr {[lindex $point 3] eq "cut" ? [continue] : [lindex $point 0]}}]]
    if {[llength $units] == 0} {
        return "(none)"
    }
    if {[llength $units] > 4} {
        return "[join [lrange $units 0 3] +]+[expr {[llength $units] - 4}] more"
    }
    return [join $units +]
}

# End points less scan data and scan enable pins and scan outputs, unless
# there are no others
proc functional_ends {ends} {
    set functional {}
    foreach point $ends {
        if {[base_pin [lindex $point 2]] in {SCD SCE} || [lindex $point 0] eq "pins scan_out"} {
            continue
        }
        lappend functional $point
    }
    return $functional
}

proc base_pin {pin} {
    regsub {\[[0-9]+\]$} $pin {} pin
    return $pin
}

# Bus of a net from its driver, start and end points
proc bus_of {net starts ends} {
    if {[$net getSigType] eq "CLOCK"} {
        return "clock"
    }
    set end_pins [lmap point $ends {base_pin [lindex $point 2]}]
    if {[llength $ends] && [llength [lsearch -all -inline -not -regexp $end_pins {^(CLK|A_CLK)$}]] == 0} {
        return "clock"
    }
    if {[llength $starts] && [llength [lsearch -all -inline -not -exact [lmap point $starts {lindex $point 3}] tie]] == 0} {
        set sram_ends 0
        set spare_ends 0
        foreach point $ends {
            if {[lindex $point 3] eq "sram"} {
                incr sram_ends
            }
            if {[lindex $point 0] eq "spares"} {
                incr spare_ends
            }
        }
        if {$sram_ends} {
            return "ties to SRAM test pins"
        }
        if {$spare_ends == [llength $ends]} {
            return "ties to spare cells"
        }
        return "ties to register pins"
    }
    set start_objects [lmap point $starts {lindex $point 1}]
    if {"scan_en" in $start_objects} {
        return "scan enable"
    }
    set functional [functional_ends $ends]
    if {[llength $ends] && [llength $functional] == 0} {
        return "scan chain"
    }
    set functional_pins [lmap point $functional {base_pin [lindex $point 2]}]
    if {[llength [lsearch -all -inline -not -exact $functional_pins RESET_B]] == 0 && [llength $functional]} {
        return "reset and test mode"
    }
    if {"rst_n" in $start_objects || "test_mode" in $start_objects} {
        return "reset and test mode"
    }
    set start_units [lsort -unique [lmap point $starts {expr {[lindex $point 3] eq "cut" ? [continue] : [lindex $point 0]}}]]
    set end_units [lsort -unique [lmap point $functional {expr {[lindex $point 3] eq "cut" ? [continue] : [lindex $point 0]}}]]
    set from "from [units_text $starts]"
    if {"pins smp_in" in $start_units || "u_smp_pipe" in $start_units || "u_smp_pipe" in $end_units || "pins smp_out" in $end_units} {
        set stage1_start [llength [lsearch -all -glob $start_objects u_smp_pipe.smp_stage1*]]
        set stage2_start [llength [lsearch -all -glob $start_objects u_smp_pipe.smp_stage2*]]
        if {"pins smp_in" in $start_units} {
            return "sample bus: smp_in pins to stage 1"
        }
        if {$stage1_start} {
            return "sample bus: stage 1 to stage 2"
        }
        if {$stage2_start} {
            return "sample bus: stage 2 to smp_out pins"
        }
    }
    # SRAM inputs reached from the net
    set sram_pins {}
    foreach point $functional {
        if {[lindex $point 3] eq "sram"} {
            lappend sram_pins [base_pin [lindex $point 2]]
        }
    }
    if {"A_DIN" in $sram_pins} {
        return "SRAM write data (A_DIN) $from"
    }
    if {"A_BM" in $sram_pins} {
        return "SRAM bit mask (A_BM) $from"
    }
    if {[llength [lsearch -all -inline -regexp $sram_pins {^A_(ADDR|MEN|WEN|REN)$}]]} {
        return "SRAM address and enables $from"
    }
    set sram_starts [llength [lsearch -all -exact [lmap point $starts {lindex $point 3}] sram]]
    if {$sram_starts} {
        return "SRAM read data to capture registers"
    }
    set capture_starts [llength [lsearch -all -regexp $start_objects {\.(grid_)?capture\[}]]
    set lane_end [llength [lsearch -all -glob $end_units u_lane*]]
    set regs_end [expr {"u_regs" in $end_units}]
    if {$capture_starts && $lane_end && $regs_end} {
        return "bank read data: capture registers to the lane and u_regs"
    }
    if {$capture_starts && $lane_end} {
        return "bank read data: the lane's read multiplexer"
    }
    if {($capture_starts || [llength [lsearch -all -regexp $start_objects {mem_read_stage}]]) && $end_units eq "u_regs"} {
        return "memory-port read return to u_regs"
    }
    if {$capture_starts} {
        return "capture registers to [join $end_units +]"
    }
    if {[llength $start_units] == 1 && $start_units eq $end_units} {
        return "logic within $start_units"
    }
    return "logic between units"
}

# Region of a point: the centre band between the bank columns, a channel or
# gap between two SRAMs, the rows below a column, or a die edge for a pin
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "$::env(DESIGN_FILE) holds no SRAM"
}
set bank_names [lsort -dictionary [lmap inst $macros {expr {[[$inst getMaster] getName] eq $::env(BANK_MASTER) ? [$inst getName] : [continue]}}]]
array set short_name {}
set index 0
foreach name $bank_names {
    set short_name($name) B$index
    incr index
}
foreach inst $macros {
    if {![info exists short_name([$inst getName])]} {
        set short_name([$inst getName]) G
    }
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set band_x1 [$die xMin]
set band_x2 [$die xMax]
foreach inst $macros {
    if {![string match B* $short_name([$inst getName])]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_centre} {
        set band_x1 [expr {max($band_x1, [$box xMax])}]
    } else {
        set band_x2 [expr {min($band_x2, [$box xMin])}]
    }
}

proc region_of {x y} {
    if {$x >= $::band_x1 && $x <= $::band_x2} {
        return band
    }
    set above ""
    set below ""
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        if {$y >= [$box yMin] && $y <= [$box yMax]} {
            return "$::short_name([$inst getName]) pins"
        }
        if {[$box yMin] > $y && ($above eq "" || [$box yMin] < [[$above getBBox] yMin])} {
            set above $inst
        }
        if {[$box yMax] < $y && ($below eq "" || [$box yMax] > [[$below getBBox] yMax])} {
            set below $inst
        }
    }
    if {$above ne "" && $below ne ""} {
        set height [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]
        return "[expr {$height > 50 * $::dbu ? "channel" : "gap"}] $::short_name([$above getName])/$::short_name([$below getName])"
    }
    if {$below ne ""} {
        return "above $::short_name([$below getName])"
    }
    if {$above ne ""} {
        return "below $::short_name([$above getName])"
    }
    return "[expr {$x < $::die_centre ? "west" : "east"}] strip (column to die edge)"
}

proc pin_regions {net} {
    set regions {}
    foreach iterm [$net getITerms] {
        if {[is_skipped [$iterm getInst]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend regions [region_of [$box xCenter] [$box yCenter]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set side [expr {$y <= [$::die yMin] + 1000 ? "south" : ($y >= [$::die yMax] - 1000 ? "north" \
            : ($x < $::die_centre ? "west" : "east"))}]
        lappend regions "$side pins"
    }
    return [join [lsort -unique $regions] " + "]
}

# Per area: edges, tracks and crossings
proc add {table key value} {
    upvar $table t
    dict set t $key [expr {([dict exists $t $key] ? [dict get $t $key] : 0) + $value}]
}

array set net_info {}
set details {}
foreach area $area_names {
    set edges($area) {}
}
foreach key $edge_keys {
    lappend edges([dict get $edge_entry($key) area]) $key
}
set cut_names [lmap item $cuts {lindex $item 0}]
foreach name $cut_names {
    set edges($name) $cut_edges($name)
}
set group_names [concat $area_names $cut_names]

puts ""
puts "overflow_nets: report [file tail $report_path]: [llength $entries] gcell edges over capacity by $report_over tracks"
if {$log_edges ne ""} {
    puts "overflow_nets: the log gives [lindex $log_edges 0] edges (counted per layer) and [lindex $log_edges 1] tracks for this report"
}
if {$net_source eq "guides"} {
    puts "overflow_nets: usage from the guides (non-default-rule nets at their track count) equals the report's on\
        [expr {[llength $edge_keys] - [llength $usage_mismatch]}] of [llength $edge_keys] edges"
    foreach item $usage_mismatch {
        puts "overflow_nets:   differs at $item"
    }
    if {[llength $usage_mismatch]} {
        fail "the usage from the guides differs from the report's on [llength $usage_mismatch] edges"
    }
}

# Table 1: edges by area
puts ""
puts "Edges by area (position: midpoint of the edge, um)"
puts [format "%-16s %5s %5s %5s %6s %6s %6s  %-13s %-13s" area edges horiz vert over capac usage "x range" "y range"]
foreach area $area_names {
    set count [llength $edges($area)]
    set horizontal 0
    set over 0
    set capacity 0
    set usage 0
    set xs {}
    set ys {}
    foreach key $edges($area) {
        set entry $edge_entry($key)
        if {[dict get $entry direction] eq "Horizontal"} {
            incr horizontal
        }
        incr over [dict get $entry over]
        incr capacity [dict get $entry capacity]
        incr usage [dict get $entry usage]
        lappend xs [lindex [dict get $entry mid] 0]
        lappend ys [lindex [dict get $entry mid] 1]
    }
    set x_range [expr {$count ? "[um [tcl::mathfunc::min {*}$xs]]-[um [tcl::mathfunc::max {*}$xs]]" : "-"}]
    set y_range [expr {$count ? "[um [tcl::mathfunc::min {*}$ys]]-[um [tcl::mathfunc::max {*}$ys]]" : "-"}]
    puts [format "%-16s %5d %5d %5d %6d %6d %6d  %-13s %-13s" $area $count $horizontal [expr {$count - $horizontal}] \
        $over $capacity $usage $x_range $y_range]
}

# Edges of the areas by region of their midpoint
puts ""
puts "Edges by region of their midpoint"
foreach area $area_names {
    set by_region [dict create]
    foreach key $edges($area) {
        lassign [dict get $edge_entry($key) mid] x y
        add by_region "[string index $key 0] [region_of $x $y]" 1
    }
    dict for {region count} $by_region {
        puts [format "  %-16s %-28s %4d" $area $region $count]
    }
}

# Edges of each area by column (horizontal edges, at the edge's x) and by
# row (vertical edges, at the edge's y): a column whose rows all overflow is a
# cross-section that is over capacity as a whole
puts ""
puts "Edges by column (horizontal, x of the edge) and row (vertical, y of the edge); only the listed edges are summed"
puts [format "  %-16s %-3s %9s %5s %6s %6s %5s  %s" area dir "at (um)" edges capac usage over "span of the other coordinate (um)"]
array set line_others {}
foreach area $area_names {
    set lines [dict create]
    foreach key $edges($area) {
        set entry $edge_entry($key)
        lassign [dict get $entry mid] x y
        set direction [string index $key 0]
        set at [expr {$direction eq "H" ? $x : $y}]
        set other [expr {$direction eq "H" ? $y : $x}]
        set line_key [list $direction $at]
        foreach {field value} [list edges 1 capacity [dict get $entry capacity] usage [dict get $entry usage] over [dict get $entry over]] {
            dict set lines $line_key $field [expr {([dict exists $lines $line_key $field] ? [dict get $lines $line_key $field] : 0) + $value}]
        }
        lappend line_others($area,$line_key) $other
    }
    foreach line_key [lsort -index 1 -integer [lsort -index 0 [dict keys $lines]]] {
        set others $line_others($area,$line_key)
        puts [format "  %-16s %-3s %9s %5d %6d %6d %5d  %s-%s" $area [lindex $line_key 0] [um [lindex $line_key 1]] \
            [dict get $lines $line_key edges] [dict get $lines $line_key capacity] [dict get $lines $line_key usage] \
            [dict get $lines $line_key over] [um [tcl::mathfunc::min {*}$others]] [um [tcl::mathfunc::max {*}$others]]]
    }
}

# Cut lines: their edges, those that the report lists, and the usage from
# the guides
if {[llength $cuts]} {
    puts ""
    puts "Cuts: edges crossed, edges that the report lists (with their capacity, usage and tracks over), usage of all from the guides"
    puts [format "  %-16s %5s %6s %6s %6s %5s %7s  %s" cut edges listed capac usage over "guides" "line (um)"]
    foreach item $cuts {
        set name [lindex $item 0]
        set listed 0
        set capacity 0
        set usage 0
        set over 0
        set guide_usage 0
        foreach key $cut_edges($name) {
            if {[info exists edge_entry($key)]} {
                incr listed
                incr capacity [dict get $edge_entry($key) capacity]
                incr usage [dict get $edge_entry($key) usage]
                incr over [dict get $edge_entry($key) over]
            }
            foreach crossing_item [expr {[info exists crossing($key)] ? $crossing($key) : {}}] {
                incr guide_usage [net_weight [lindex $crossing_item 0] [lindex $crossing_item 1]]
            }
        }
        lassign [split [lindex $cut_edges($name) 0] ,] direction column row
        set first [lindex $cut_edges($name) 0]
        set last [lindex $cut_edges($name) end]
        if {$direction eq "H"} {
            set line "x [um [lindex $grid_x [expr {$column + 1}]]], y [um [lindex $grid_y [lindex [split $first ,] 2]]]-[um [lindex $grid_y [expr {[lindex [split $last ,] 2] + 1}]]]"
        } else {
            set line "y [um [lindex $grid_y [expr {$row + 1}]]], x [um [lindex $grid_x [lindex [split $first ,] 1]]]-[um [lindex $grid_x [expr {[lindex [split $last ,] 1] + 1}]]]"
        }
        puts [format "  %-16s %5d %6d %6d %6d %5d %7d  %s" $name [llength $cut_edges($name)] $listed $capacity $usage $over $guide_usage $line]
    }
}

# Table 2: tracks per layer from the guides, against the capacity with no
# obstruction
if {$net_source eq "guides"} {
    puts ""
    if {[array size adjustment]} {
        puts "Tracks per layer from the guides; 'free cap.' is the layer's tracks in the gcell less its adjustment, before"
        puts "obstructions, so usage over it is overflow on that layer whatever the obstructions ('at least over')"
        puts [format "%-16s %-7s %7s %9s %13s %11s" area layer usage "free cap." "at least over" "edges over"]
    } else {
        puts "Tracks per layer from the guides (no GRT_LOG, so no layer capacities)"
        puts [format "%-16s %-7s %7s" area layer usage]
    }
    foreach area $group_names {
        foreach layer $routing_layers {
            set usage 0
            set capacity 0
            set least 0
            set edges_over 0
            set any 0
            foreach key $edges($area) {
                set layer_usage 0
                foreach item [expr {[info exists crossing($key)] ? $crossing($key) : {}}] {
                    if {[lindex $item 1] eq $layer} {
                        incr layer_usage [net_weight [lindex $item 0] $layer]
                    }
                }
                set same_direction [expr {$layer_direction($layer) eq [string index $key 0]}]
                if {!$same_direction && $layer_usage == 0} {
                    continue
                }
                set any 1
                incr usage $layer_usage
                if {[array size adjustment]} {
                    set free [nominal_capacity $key $layer]
                    incr capacity $free
                    if {$layer_usage > $free} {
                        incr least [expr {$layer_usage - $free}]
                        incr edges_over
                    }
                }
            }
            if {!$any} {
                continue
            }
            if {[array size adjustment]} {
                puts [format "%-16s %-7s %7d %9d %13d %11d" $area $layer $usage $capacity $least $edges_over]
            } else {
                puts [format "%-16s %-7s %7d" $area $layer $usage]
            }
        }
    }
    if {[array size adjustment]} {
        set capacity_errors 0
        foreach key $edge_keys {
            set free 0
            foreach layer $routing_layers {
                incr free [nominal_capacity $key $layer]
            }
            if {[dict get $edge_entry($key) capacity] > $free} {
                incr capacity_errors
            }
        }
        puts "overflow_nets: the report's capacity is at most the free capacity on\
            [expr {[llength $edge_keys] - $capacity_errors}] of [llength $edge_keys] edges"
        if {$capacity_errors} {
            fail "the report's capacity exceeds the free capacity on $capacity_errors edges: the capacity model does not hold"
        }
    }
}

# Nets of each area, sorted
foreach area $group_names {
    array unset area_edges
    array unset area_tracks
    array unset area_layers
    set area_nets {}
    foreach key $edges($area) {
        foreach item [expr {[info exists crossing($key)] ? $crossing($key) : {}}] {
            lassign $item net layer
            if {[string match missing:* $net]} {
                set weight 1
            } elseif {$layer eq "-"} {
                set weight [tcl::mathfunc::max {*}[lmap routing_layer $routing_layers {net_weight $net $routing_layer}]]
            } else {
                set weight [net_weight $net $layer]
            }
            if {![info exists area_edges($net)]} {
                lappend area_nets $net
                set area_edges($net) 0
                set area_tracks($net) 0
                set area_layers($net) [dict create]
            }
            incr area_edges($net)
            incr area_tracks($net) $weight
            dict incr area_layers($net) $layer
        }
    }
    set by_bus [dict create]
    set by_flow [dict create]
    set by_region [dict create]
    set unassigned {}
    set cut_nets {}
    set by_unit [dict create]
    foreach net $area_nets {
        set driver "-"
        if {[string match missing:* $net]} {
            set name [string range $net 8 end]
            set bus "not in the database"
            set flow "?"
            set regions "?"
            lappend unassigned $name
        } else {
            set name [$net getName]
            if {![info exists net_info($net)]} {
                set starts [start_points $net]
                set ends [end_points $net]
                set bus [bus_of $net $starts $ends]
                set functional [functional_ends $ends]
                set flow "[units_text $starts] -> [units_text [expr {[llength $functional] ? $functional : $ends}]]"
                # Assigned: a start and an end point of known unit; a cone cut
                # at CONE_DEPTH is counted apart
                set known [expr {[string first "(none)" $flow] < 0}]
                set cut 0
                foreach point [concat $starts $ends] {
                    if {[lindex $point 0] eq "?"} {
                        set known 0
                    }
                    if {[lindex $point 3] eq "cut"} {
                        set cut 1
                    }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver "[plain [[$iterm getInst] getName]]/[pin_name $iterm]"
                    }
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} {
                        set driver "pin [plain [$bterm getName]]"
                    }
                }
                set start_units [lsort -unique [lmap point $starts {expr {[lindex $point 3] eq "cut" ? [continue] : [lindex $point 0]}}]]
                set end_units [lsort -unique [lmap point [expr {[llength $functional] ? $functional : $ends}] \
                    {expr {[lindex $point 3] eq "cut" ? [continue] : [lindex $point 0]}}]]
                set net_info($net) [list $bus $flow $known [pin_regions $net] $driver $cut $start_units $end_units]
            }
            lassign $net_info($net) bus flow known regions driver cut start_units end_units
            foreach unit $start_units {
                set old [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {0 0 0 0}}]
                dict set by_unit $unit [list [expr {[lindex $old 0] + 1}] [expr {[lindex $old 1] + $area_tracks($net)}] \
                    [lindex $old 2] [lindex $old 3]]
            }
            foreach unit $end_units {
                set old [expr {[dict exists $by_unit $unit] ? [dict get $by_unit $unit] : {0 0 0 0}}]
                dict set by_unit $unit [list [lindex $old 0] [lindex $old 1] [expr {[lindex $old 2] + 1}] \
                    [expr {[lindex $old 3] + $area_tracks($net)}]]
            }
            if {!$known} {
                lappend unassigned $name
                set bus "not assigned: $bus"
            }
            if {$cut} {
                lappend cut_nets $name
            }
        }
        set tracks $area_tracks($net)
        foreach {table key} [list by_bus $bus by_flow $flow by_region $regions] {
            set old [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0}}]
            dict set $table $key [list [expr {[lindex $old 0] + 1}] [expr {[lindex $old 1] + $tracks}]]
        }
        set layer_text [join [lmap {layer count} $area_layers($net) {expr {"$layer:$count"}}] " "]
        lappend details [join [list $area [plain $name] $area_edges($net) $tracks $bus $flow $regions $driver $layer_text] "\t"]
    }
    if {[llength $area_nets] == 0} {
        continue
    }
    set total_tracks 0
    foreach net $area_nets {
        incr total_tracks $area_tracks($net)
    }
    puts ""
    puts "[expr {$area in $cut_names ? "Cut" : "Area"}] $area: [llength $edges($area)] edges, [llength $area_nets] nets crossing them,\
        $total_tracks tracks used over all its edges, [llength $unassigned] nets not assigned,\
        [llength $cut_nets] nets whose cones were cut at $cone_depth cells (assigned from the points found)"
    foreach {title table} [list "by bus" $by_bus "by start units -> end units" $by_flow "by regions of the net's pins" $by_region] {
        puts "  $title:"
        puts [format "    %5s %6s %6s  %s" nets tracks share ""]
        set rest_rows 0
        set rest_nets 0
        set rest_tracks 0
        foreach {key figures} [lsort -stride 2 -index {1 1} -integer -decreasing $table] {
            if {100.0 * [lindex $figures 1] / $total_tracks < 1.0 && [dict size $table] > 12} {
                incr rest_rows
                incr rest_nets [lindex $figures 0]
                incr rest_tracks [lindex $figures 1]
                continue
            }
            puts [format "    %5d %6d %5.1f%%  %s" [lindex $figures 0] [lindex $figures 1] \
                [expr {100.0 * [lindex $figures 1] / $total_tracks}] $key]
        }
        if {$rest_rows} {
            puts [format "    %5d %6d %5.1f%%  (%d more rows under 1%% each, listed in REPORT_FILE)" $rest_nets $rest_tracks \
                [expr {100.0 * $rest_tracks / $total_tracks}] $rest_rows]
        }
    }
    puts "  by unit (a net counts once for each unit among its start points and once for each among its end points):"
    puts [format "    %-22s %10s %10s %10s %10s" unit "nets from" "tracks" "nets to" "tracks"]
    foreach {unit figures} [lsort -stride 2 -index {1 1} -integer -decreasing [lsort -stride 2 -index {1 3} -integer -decreasing $by_unit]] {
        puts [format "    %-22s %10d %10d %10d %10d" $unit {*}$figures]
    }
    if {[llength $unassigned]} {
        puts "  not assigned: [join [lmap name [lrange $unassigned 0 19] {plain $name}] {, }][expr {[llength $unassigned] > 20 ? ", ..." : ""}]"
    }
}

if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    set handle [open $::env(REPORT_FILE) w]
    puts $handle "# [file tail $report_path] on [file tail $::env(DESIGN_FILE)], written by tools/overflow_nets.tcl; tab-separated"
    puts $handle [join {area_or_cut net edges_crossed tracks bus start_units_to_end_units pin_regions driver crossings_by_layer} "\t"]
    foreach line $details {
        puts $handle $line
    }
    close $handle
    puts ""
    puts "overflow_nets: [llength $details] lines written to $::env(REPORT_FILE)"
}
