# Ports by edge, beside and under the bank columns

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set side_layer Metal3
set south_layer Metal4

# Bank columns by query
set core [$block getCoreArea]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
foreach side {west east} {
    set column($side) {}
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    set side [expr {[$box xMax] < $core_centre_x ? "west" : "east"}]
    if {$column($side) eq {}} {
        set column($side) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $column($side) llx lly urx ury
        set column($side) [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
            [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
    }
}
foreach side {west east} {
    if {$column($side) eq {}} {
        error "pins: no bank column on the $side side"
    }
}

proc ports_matching {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Spreads ports evenly over a stretch of one edge, in the order given, each
# on the layer's nearest routing track and as deep as the layer's least
# area allows
proc place_on_edge {names edge layer_name from to} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [$layer getWidth]
    set step [expr {2 * [[[ord::get_db] getTech] getManufacturingGrid]}]
    set depth [expr {max($width, int(ceil([$layer getArea] / double($width) / $step)) * $step)}]
    set tracks [$block findTrackGrid $layer]
    set positions [expr {$edge eq "south" ? [$tracks getGridX] : [$tracks getGridY]}]

    set count [llength $names]
    if {$count == 0} {
        error "pins: no ports for the $edge edge from [expr {$from / double($dbu)}] um"
    }
    set pitch [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set wanted [expr {round($from + ($index + 0.5) * $pitch)}]
        set track [lsearch -integer -sorted -bisect $positions $wanted]
        set along [lindex $positions $track]
        if {$track + 1 < [llength $positions] && [lindex $positions [expr {$track + 1}]] - $wanted < $wanted - $along} {
            set along [lindex $positions [expr {$track + 1}]]
        }
        switch $edge {
            west {
                set centre [list [expr {[$die xMin] + $depth / 2}] $along]
                set size [list $depth $width]
            }
            east {
                set centre [list [expr {[$die xMax] - $depth / 2}] $along]
                set size [list $depth $width]
            }
            south {
                set centre [list $along [expr {[$die yMin] + $depth / 2}]]
                set size [list $width $depth]
            }
        }
        place_pin -pin_name $name -layer $layer_name -location [lmap value $centre {expr {$value / double($dbu)}}] \
            -pin_size [lmap value $size {expr {$value / double($dbu)}}]
        incr index
    }
}

# Channels of the west column by query: the gaps between its banks that are
# taller than the pair gap, from the north; one per pair of banks in the
# column (two in the base, one in the four-bank derivative)
set bank_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $core_centre_x} {
        lappend bank_spans [list [$box yMin] [$box yMax]]
    }
}
set bank_spans [lsort -integer -index 0 -decreasing $bank_spans]
set channels {}
for {set index 1} {$index < [llength $bank_spans]} {incr index} {
    set bottom [lindex $bank_spans [expr {$index - 1}] 0]
    set top [lindex $bank_spans $index 1]
    if {$bottom - $top > 50 * $dbu} {
        lappend channels [list $top $bottom]
    }
}
set channels_expected [expr {$::env(BANK_COUNT) / 4}]
if {[llength $channels] != $channels_expected} {
    error "pins: [llength $channels] channels found in the west column, not $channels_expected"
}

# West and east: ray input and results beside the rows under the columns.
# SAMPLE_PINS (flow configuration) places the sample bus: "channels" (the
# base) faces the channels, an equal share each, at the same heights on
# both edges, so that its stages sit in the channels' outer ends and each
# bit crosses the die straight; "below_columns" puts it beside the rows
# under the columns, above the ray and result ports, so that its middle hop
# runs through those rows.
lassign $column(west) west_llx west_lly west_urx west_ury
lassign $column(east) east_llx east_lly east_urx east_ury
set smp_in [ports_matching $block {smp_in*}]
set smp_out [ports_matching $block {smp_out*}]
set below_top [expr {min($west_lly, $east_lly)}]
switch $::env(SAMPLE_PINS) {
    channels {
        set channel_list $channels
        set ray_top $west_lly
        set res_top $east_lly
    }
    below_columns {
        set split [expr {[$core yMin] + ($below_top - [$core yMin]) * 2 / 5}]
        set channel_list [list [list $split [expr {$below_top + 6 * $dbu}]]]
        set ray_top $split
        set res_top $split
    }
    default {
        error "pins: SAMPLE_PINS is '$::env(SAMPLE_PINS)', not channels or below_columns"
    }
}
place_on_edge [ports_matching $block {ray_*}] west $side_layer [$core yMin] $ray_top
place_on_edge [ports_matching $block {res_*}] east $side_layer [$core yMin] $res_top
set share [expr {[llength $smp_in] / [llength $channel_list]}]
set channel_margin [expr {6 * $dbu}]
for {set index 0} {$index < [llength $channel_list]} {incr index} {
    lassign [lindex $channel_list $index] bottom top
    set first [expr {$index * $share}]
    set last [expr {$index == [llength $channel_list] - 1 ? "end" : ($index + 1) * $share - 1}]
    set from [expr {$bottom + $channel_margin}]
    set to [expr {$top - $channel_margin}]
    place_on_edge [lrange $smp_in $first $last] west $side_layer $from $to
    place_on_edge [lrange $smp_out $first $last] east $side_layer $from $to
}

# South: clocks and reset 10 um apart at the centre, AXI4-Lite under the
# east column, test ports under the band's west end. Under the west column
# they were under G, and the scan chains' ends and scan_en took tracks in
# the east end of G's street, which G's own read and write data fill.
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_pitch [expr {10 * $dbu}]
place_on_edge {rst_n clk_core clk_cfg} south $south_layer \
    [expr {$die_centre_x - 3 * $clock_pitch / 2}] [expr {$die_centre_x + 3 * $clock_pitch / 2}]
place_on_edge [ports_matching $block {s_axil_*}] south $south_layer $east_llx $east_urx
place_on_edge [ports_matching $block {test_mode scan_en scan_in* scan_out*}] south $south_layer \
    [expr {$west_urx + 20 * $dbu}] [expr {$west_urx + 200 * $dbu}]

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: [llength $unplaced] ports have no edge: [lrange $unplaced 0 19]"
}
puts "pins: [llength [$block getBTerms]] ports placed"
