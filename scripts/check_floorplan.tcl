# Floorplan, pin, keep-out, scan, spare and layer checks of a placed design

# Design: DESIGN_FILE, a laid-out database (.odb) or DEF. CHECK_EDITS names
# a script that changes it first, as the test cases do to make each check fail.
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
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked 0

proc check {group condition message} {
    global failures checked
    incr checked
    if {!$condition} {
        lappend failures "$group: $message"
    }
}

proc um {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc layer_level {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_llx die_lly die_urx die_ury
lassign $core core_llx core_lly core_urx core_ury
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Outline and the flow's settings
set die_width [expr {$die_urx - $die_llx}]
set die_height [expr {$die_ury - $die_lly}]
check outline [expr {abs($die_width - 2 * $die_height) <= 0.001 * $die_width}] \
    "die [um $die_width] x [um $die_height] um is not twice as wide as tall"

# FLOW_CONFIG: the flow's settings, flow/config.mk unless given
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
# A file that includes another (the derivative's includes flow/config.mk)
# takes that file's settings where the include stands; ?= sets only a name
# not yet set
proc read_settings {file settings} {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            set settings [read_settings $included $settings]
        } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*([:?]?)=\s*(.*?)\s*$} $line -> name kind value]} {
            if {$kind ne "?" || ![dict exists $settings $name]} {
                dict set settings $name $value
            }
        }
    }
    close $handle
    return $settings
}
set settings [read_settings $config_file [dict create]]
foreach name {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    check settings [dict exists $settings $name] "$config_file sets no $name"
}
# A setting derived by make ($(shell ...)) is read back through make
proc setting_value {config_file settings name} {
    set value [dict get $settings $name]
    if {[string first {$(} $value] >= 0} {
        set value [exec make -s --no-print-directory -f $config_file --eval "print-setting: ; @echo \$($name)" print-setting]
    }
    return $value
}
if {[dict exists $settings DIE_AREA]} {
    set given [lmap value [setting_value $config_file $settings DIE_AREA] {expr {round($value * $dbu)}}]
    check settings [expr {$given eq $die}] "DIE_AREA [dict get $settings DIE_AREA] is not the design's die"
}
if {[dict exists $settings MAX_ROUTING_LAYER]} {
    check layers [expr {[layer_level [dict get $settings MAX_ROUTING_LAYER]] <= [layer_level Metal5]}] \
        "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] is above Metal5"
}

# Layout: the base's two pairs of banks a column with the sample pins
# facing the channels (BANK_COUNT 8, SAMPLE_PINS channels), or the
# four-bank derivative's one pair a column with the sample pins beside the
# rows under the columns (BANK_COUNT 4, SAMPLE_PINS below_columns)
set bank_count $::env(BANK_COUNT)
set sample_pins $::env(SAMPLE_PINS)
if {"$bank_count $sample_pins" ni {{8 channels} {4 below_columns}}} {
    error "check_floorplan: no floorplan rules for BANK_COUNT $bank_count with SAMPLE_PINS $sample_pins"
}
set derivative [expr {$bank_count == 4}]
if {$derivative} {
    set configured [expr {[dict exists $settings SAMPLE_PINS] ? [dict get $settings SAMPLE_PINS] : "none"}]
    check settings [expr {$configured eq $sample_pins}] "$config_file sets SAMPLE_PINS $configured, not $sample_pins"
}

# SRAMs
set bank_master $::env(BANK_MASTER)
set grid_master RM_IHPSG13_1P_256x32_c2_bm_bist
set banks {}
set grids {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {$master eq $bank_master} {
        lappend banks [list [$inst getName] $inst]
    } elseif {$master eq $grid_master} {
        lappend grids $inst
    } else {
        lappend others $inst
    }
}
check macros [expr {[llength $banks] == $bank_count && [llength $grids] == 1 && [llength $others] == 0}] \
    "[llength $banks] banks, [llength $grids] grid SRAMs and [llength $others] other macros, not $bank_count, 1 and 0"
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set grid [lindex $grids 0]

proc pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK}} {
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$sum / $count < $centre ? "south" : "north"}]
}

set macro_boxes {}
foreach inst [concat $banks [list $grid]] {
    set box [box_list [$inst getBBox]]
    lappend macro_boxes $box
    lassign $box x1 y1 x2 y2
    check macros [expr {$x1 >= $core_llx && $y1 >= $core_lly && $x2 <= $core_urx && $y2 <= $core_ury}] \
        "[$inst getName] lies outside the core"
    check macros [expr {$x1 % [$tech getManufacturingGrid] == 0 && $y1 % [$tech getManufacturingGrid] == 0}] \
        "[$inst getName] is off the manufacturing grid"
    check macros [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}] "[$inst getName] is not fixed"
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
        check macros [expr {![overlaps [lindex $macro_boxes $i] [lindex $macro_boxes $j]]}] "macros $i and $j overlap"
    }
}

set core_centre_x [expr {($core_llx + $core_urx) / 2}]
# Each column holds pairs of banks, the upper R0 with its pins south and the
# lower MX with its pins north, facing their shared channel; the pairs of a
# column stand back to back with a gap. The base has two pairs a column, the
# derivative one.
set per_column [expr {$bank_count / 2}]
set last [expr {$per_column - 1}]
foreach {first side} [list 0 west $per_column east] {
    set column [lrange $banks $first [expr {$first + $last}]]
    set boxes [lmap inst $column {box_list [$inst getBBox]}]
    set sides [lmap inst $column {pin_side $inst}]
    set orientations [lmap inst $column {$inst getOrient}]
    set label "B$first-B[expr {$first + $last}]"
    foreach box $boxes {
        set on_side [expr {$side eq "west" ? [lindex $box 2] < $core_centre_x : [lindex $box 0] > $core_centre_x}]
        check macros $on_side "$label: a bank is not in the $side column"
    }
    set north_to_south [lsort -integer -decreasing [lmap box $boxes {lindex $box 1}]]
    check macros [expr {$north_to_south eq [lmap box $boxes {lindex $box 1}]}] "$label do not run from north to south"
    if {$derivative} {
        set lefts [lsort -unique [lmap box $boxes {lindex $box 0}]]
        check macros [expr {[llength $lefts] == 1}] "$label do not stand one above the other"
    }
    set expected [lrepeat [expr {$per_column / 2}] R0 MX]
    check macros [expr {$orientations eq $expected}] "$label orientations are {$orientations}, not {$expected}"
    set expected [lrepeat [expr {$per_column / 2}] south north]
    check macros [expr {$sides eq $expected}] "$label pin edges {$sides} do not face their channels"
    set channel_boxes($side) {}
    set gap_boxes($side) {}
    for {set upper 0} {$upper < $last} {incr upper 2} {
        set lower [expr {$upper + 1}]
        set channel [expr {[lindex $boxes $upper 1] - [lindex $boxes $lower 3]}]
        check macros [expr {$channel >= 80 * $dbu}] "$label channel below bank $upper is [um $channel] um, under 80"
        lappend channel_boxes($side) [list [lindex $boxes 0 0] [lindex $boxes $lower 3] [lindex $boxes 0 2] [lindex $boxes $upper 1]]
        if {$lower < $last} {
            set gap [expr {[lindex $boxes $lower 1] - [lindex $boxes [expr {$lower + 1}] 3]}]
            check macros [expr {$gap >= 10 * $dbu}] "$label gap between the pairs is [um $gap] um, under 10"
            lappend gap_boxes($side) [list [lindex $boxes 0 0] [lindex $boxes [expr {$lower + 1}] 3] [lindex $boxes 0 2] [lindex $boxes $lower 1]]
        }
    }
    check macros [expr {$core_ury - [lindex $boxes 0 3] < $row_height}] "$label column is not pushed north"
    set inset [expr {$side eq "west" ? [lindex $boxes 0 0] - $core_llx : $core_urx - [lindex $boxes 0 2]}]
    check macros [expr {$inset <= 30 * $dbu}] "$label stands [um $inset] um from the core edge, not only edge rows"
    set column_box($side) [list [lindex $boxes 0 0] [lindex $boxes $last 1] [lindex $boxes 0 2] [lindex $boxes 0 3]]
}

# G below the west column at its inner edge: in the base R0 with its pins
# south, in the derivative MX with its pins north, at the core's south edge
lassign [expr {$derivative ? {MX north} : {R0 south}}] grid_orientation grid_pins
set grid_box [box_list [$grid getBBox]]
check macros [expr {[$grid getOrient] eq $grid_orientation && [pin_side $grid] eq $grid_pins}] \
    "G is [$grid getOrient] with pins [pin_side $grid], not $grid_orientation facing $grid_pins"
set under_west [expr {[lindex $grid_box 2] <= [lindex $column_box(west) 2] && [lindex $grid_box 3] <= [lindex $column_box(west) 1]}]
check macros $under_west "G is not below the west column"
check macros [expr {[lindex $column_box(west) 2] - [lindex $grid_box 2] <= 10 * $site_width}] "G is not at the west column's inner edge"
if {$derivative} {
    check macros [expr {[lindex $grid_box 1] == $core_lly}] \
        "G stands [um [expr {[lindex $grid_box 1] - $core_lly}]] um above the core's south edge"
}

# Keep-outs
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_list [$blockage getBBox]]
    } else {
        lappend hard [box_list [$blockage getBBox]]
    }
}
proc contains {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    return [expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}]
}
foreach side {west east} {
    foreach gap $gap_boxes($side) {
        set covered 0
        foreach box $hard {
            if {[contains $box $gap]} {
                set covered 1
            }
        }
        check keepouts $covered "the $side pair gap has no hard placement blockage"
    }
    foreach channel $channel_boxes($side) {
        set middle 0
        foreach box $soft {
            if {[contains $channel $box]} {
                set middle 1
            }
        }
        check keepouts $middle "a $side channel has no soft blockage in its middle"
    }
}

set keepout_x [expr {5 * $site_width}]
set keepout_y $dbu
set cells {}
set channel_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [box_list [$inst getBBox]]
    lappend cells [list $inst $box]
    foreach macro $macro_boxes {
        lassign $macro x1 y1 x2 y2
        set halo [list [expr {$x1 - $keepout_x}] [expr {$y1 - $keepout_y}] [expr {$x2 + $keepout_x}] [expr {$y2 + $keepout_y}]]
        check keepouts [expr {![overlaps $box $halo]}] "[$inst getName] lies in the keep-out of a macro"
    }
    foreach area $hard {
        check keepouts [expr {![overlaps $box $area]}] "[$inst getName] lies in a hard placement blockage"
    }
    foreach area $soft {
        if {[overlaps $box $area] && ![string match spare_* [$inst getName]]} {
            incr channel_cells
        }
    }
}
puts "check_floorplan: $channel_cells cells in the soft-blocked channel middles"

# Pins: edge, stretch and layer by port
lassign $column_box(west) west_llx west_lly west_urx west_ury
lassign $column_box(east) east_llx east_lly east_urx east_ury
set die_centre_x [expr {($die_llx + $die_urx) / 2}]
# Sample pins: facing the channels (base), or beside the rows under the
# columns, where the ray inputs and results take the lower two fifths of
# the height below the columns and the sample bus the rest, 6 um in from
# the split (flow/floorplan/pins.tcl)
if {$sample_pins eq "below_columns"} {
    set below_top [expr {min($west_lly, $east_lly)}]
    set split [expr {$core_lly + ($below_top - $core_lly) * 2 / 5}]
    set side_rules [list \
        {ray_*} west $core_lly $split \
        {smp_in*} west [expr {$split + 6 * $dbu}] $below_top \
        {res_*} east $core_lly $split \
        {smp_out*} east [expr {$split + 6 * $dbu}] $below_top]
} else {
    set side_rules [list \
        {ray_*} west $core_lly $west_lly \
        {smp_in*} west $west_lly $west_ury \
        {res_*} east $core_lly $east_lly \
        {smp_out*} east $east_lly $east_ury]
}
set pin_rules [concat $side_rules [list \
    {clk_core clk_cfg rst_n} south [expr {$die_centre_x - 50 * $dbu}] [expr {$die_centre_x + 50 * $dbu}] \
    {s_axil_*} south $east_llx $east_urx \
    {test_mode scan_en scan_in* scan_out*} south [expr {$west_urx + 20 * $dbu}] [expr {$west_urx + 200 * $dbu}]]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set rule {}
    foreach {patterns edge from to} $pin_rules {
        foreach pattern $patterns {
            if {$rule eq {} && [string match $pattern $name]} {
                set rule [list $edge $from $to]
            }
        }
    }
    check pins [expr {$rule ne {}}] "$name has no edge"
    set pins [$bterm getBPins]
    check pins [expr {[llength $pins] > 0}] "$name has no pin"
    if {$rule eq {} || [llength $pins] == 0} {
        continue
    }
    lassign $rule edge from to
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            lassign [box_list $shape] x1 y1 x2 y2
            switch $edge {
                west {set on_edge [expr {$x1 == $die_llx && $y1 >= $from && $y2 <= $to}]}
                east {set on_edge [expr {$x2 == $die_urx && $y1 >= $from && $y2 <= $to}]}
                south {set on_edge [expr {$y1 == $die_lly && $x1 >= $from && $x2 <= $to}]}
            }
            check pins $on_edge "$name at [um $x1] [um $y1] is not on its stretch of the $edge edge"
            set level [[$shape getTechLayer] getRoutingLevel]
            check layers [expr {$level >= [layer_level Metal2] && $level <= [layer_level Metal5]}] \
                "$name is on [[$shape getTechLayer] getName], outside Metal2-Metal5"
        }
    }
}

# Layers: nothing on TopMetal2, signal wiring up to Metal5
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set top [[$via getTopLayer] getName]
            } else {
                set top [[$sbox getTechLayer] getName]
            }
            check layers [expr {$top ne "TopMetal2"}] "[$net getName] has a supply shape on TopMetal2"
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                check layers [expr {[[$shape getTechLayer] getRoutingLevel] <= [layer_level Metal5]}] \
                    "[$net getName] is routed on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# Power grid: connected, and each SRAM supply pin under a Metal4-Metal5 via
foreach net {VDD VSS} {
    check grid [expr {![catch {check_power_grid -net $net} message]}] "check_power_grid -net $net: $message"
}
foreach inst [concat $banks [list $grid]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set vias {}
        foreach swire [[$iterm getNet] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "Metal4"} {
                        lappend vias [box_list [$sbox getBox]]
                    }
                }
            }
        }
        set shapes 0
        set reached 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                incr shapes
                set transform [$inst getTransform]
                set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                $transform apply $rect
                set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                foreach via $vias {
                    if {[overlaps $pin $via]} {
                        incr reached
                        break
                    }
                }
            }
        }
        check grid [expr {$shapes > 0 && $reached == $shapes}] \
            "[$inst getName] [[$iterm getMTerm] getName]: $reached of $shapes Metal4 pin shapes reached"
    }
}

# Clock of a pin: back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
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
        if {[regexp {^sg13g2_s?lgcp} $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Source of a pin back through buffers, delay cells and inverters, with
# the number of inversions on the way: repair builds inverter pairs too
proc source_of {iterm} {
    set inversions 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list "port [$bterm getName]" $inversions]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return [list $master $inversions]
        }
        set iterm [$driver findITerm A]
    }
    return [list "" $inversions]
}

# Input pins and output ports that a net reaches through buffers, delay
# cells and inverters, each with its number of inversions
proc reached_from {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list "port [$bterm getName]" $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
                set next [expr {$inversions + [string match sg13g2_inv_* $master]}]
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [list [$other getNet] $next]
                    }
                }
            } else {
                lappend found [list $iterm $inversions]
            }
        }
    }
    return $found
}

# Scan: every register a scan flop, on one chain of its own clock
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $scan_masters} {
        lappend scan_flops $inst
        lassign [source_of [$inst findITerm SCE]] source inversions
        check scan [expr {$source eq "port scan_en" && $inversions % 2 == 0}] "[$inst getName] SCE is not on scan_en"
    } elseif {[regexp {^sg13g2_dfrbp} [$master getName]]} {
        check scan 0 "[$inst getName] is not a scan flop"
    }
}

set chain_count 8
array set chain_of {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members($chain) {}
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check scan 0 "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$port getNet]
    set ended 0
    while {!$ended} {
        set next {}
        set ports {}
        foreach entry [reached_from $net] {
            lassign $entry item inversions
            if {[string match "port *" $item]} {
                lappend ports [lindex $item 1]
            } elseif {[[$item getMTerm] getName] eq "SCD"} {
                lappend next [$item getInst]
                check scan [expr {$inversions % 2 == 0}] "chain $chain inverts ahead of [[$item getInst] getName]"
            }
        }
        if {[llength $next] == 1} {
            set inst [lindex $next 0]
            if {[info exists chain_of([$inst getName])]} {
                check scan 0 "chain $chain comes back to [$inst getName]"
                break
            }
            set chain_of([$inst getName]) $chain
            lappend members($chain) $inst
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                check scan 0 "chain $chain stops at [$inst getName], whose Q is open"
                break
            }
        } elseif {[llength $next] == 0 && "scan_out\[$chain\]" in $ports} {
            set ended 1
        } else {
            set after [expr {[llength $members($chain)] ? [[lindex $members($chain) end] getName] : "scan_in\[$chain\]"}]
            check scan 0 "chain $chain forks or breaks after $after ([llength $next] scan inputs, ports {$ports})"
            break
        }
    }
    check scan $ended "chain $chain does not reach scan_out\[$chain\]"
}
foreach inst $scan_flops {
    check scan [info exists chain_of([$inst getName])] "[$inst getName] is on no chain"
}

set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set expected [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
    set wrong 0
    foreach inst $members($chain) {
        if {[clock_root [$inst findITerm CLK]] ne $expected} {
            incr wrong
        }
    }
    check scan [expr {$wrong == 0}] "chain $chain holds $wrong flops not on $expected"
    if {[llength $members($chain)]} {
        set last [lindex $members($chain) end]
        set first_stage [expr {[lindex [source_of [$last findITerm D]] 0] eq "sg13g2_tiehi" \
            && [lindex [source_of [$last findITerm RESET_B]] 0] eq "port rst_n"}]
        check scan [expr {!$first_stage}] "chain $chain ends on [$last getName], a reset synchronizer's first stage"
    }
    if {$chain < 7} {
        lappend core_lengths [llength $members($chain)]
    }
    puts "check_floorplan: chain $chain on $expected, [llength $members($chain)] flops"
}
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
check scan [expr {$longest - $shortest <= max(1, $longest / 100)}] "clk_core chains run from $shortest to $longest flops"

# SCAN_CHAINS: the stitch's chain list, which must name the chains as traced
if {[info exists ::env(SCAN_CHAINS)]} {
    set handle [open $::env(SCAN_CHAINS)]
    set listed {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\d+)\t(\d+)\t(\S+)\t(.+)$} $line -> chain position clock name]} {
            lappend listed [list $chain $position $name]
        }
    }
    close $handle
    set traced {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set position 0
        foreach inst $members($chain) {
            lappend traced [list $chain $position [string map {\\\[ \[ \\\] \]} [$inst getName]]]
            incr position
        }
    }
    check scan [expr {$listed eq $traced}] "$::env(SCAN_CHAINS) does not list the chains as traced"
}

# Spares: contents, ties, clocks, dont_touch, reach and the STATUS cluster.
# A DEF holds no dont_touch marks, so those are read from a database only.
set marks_known [expr {![string match *.def $design_file]}]
if {!$marks_known} {
    puts "check_floorplan: note: dont_touch of the spares not checked, since a DEF does not hold it"
}
set gate_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1
    sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
array set cluster_insts {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        lappend cluster_insts($cluster) $inst
    }
}
check spares [expr {[array size cluster_insts] > 0}] "no spare clusters"

# The requirements' share: spare cells of at least 2% of the cell area
# (every cell but fillers and decaps, the spares included). Checked first,
# so that its item is among the printed ones whatever else fails.
proc counted_cell {master} {
    return [expr {![$master isFiller] && ![string match sg13g2_fill* [$master getName]] \
        && ![string match sg13g2_decap* [$master getName]]}]
}
set cell_area 0
set spare_area 0
foreach entry $cells {
    set inst [lindex $entry 0]
    set master [$inst getMaster]
    if {[counted_cell $master]} {
        set area [expr {[$master getWidth] * [$master getHeight]}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^spare_\d+_} [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set spare_percent [expr {100.0 * $spare_area / max(1, $cell_area)}]
check spares [expr {$spare_area >= 0.02 * $cell_area}] \
    [format "spare cells are %.2f%% of the cell area, under 2%%" $spare_percent]

set cluster_boxes {}
foreach cluster [lsort [array names cluster_insts]] {
    set masters {}
    set outline {}
    set clocks {}
    foreach inst $cluster_insts($cluster) {
        set master [[$inst getMaster] getName]
        lappend masters $master
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        if {$outline eq {}} {
            set outline [list $x1 $y1 $x2 $y2]
        } else {
            lassign $outline ox1 oy1 ox2 oy2
            set outline [list [expr {min($ox1, $x1)}] [expr {min($oy1, $y1)}] [expr {max($ox2, $x2)}] [expr {max($oy2, $y2)}]]
        }
        if {$master eq "sg13g2_sdfrbp_1"} {
            set clock [clock_root [$inst findITerm CLK]]
            lappend clocks $clock
            check spares [expr {$clock in {clk_core clk_cfg}}] "[$inst getName] is clocked by {$clock}"
            check spares [expr {!$marks_known || ![$inst isDoNotTouch]}] "[$inst getName] is a dont_touch flop"
            check spares [info exists chain_of([$inst getName])] "[$inst getName] is on no chain"
            foreach pin {D RESET_B} {
                check spares [string match sg13g2_tie* [lindex [source_of [$inst findITerm $pin]] 0]] \
                    "[$inst getName] $pin is not tied"
            }
        } elseif {$master in $gate_masters} {
            check spares [expr {!$marks_known || [$inst isDoNotTouch]}] "[$inst getName] is not dont_touch"
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
                    check spares [string match sg13g2_tie* [lindex [source_of $iterm] 0]] \
                        "[$inst getName] [[$iterm getMTerm] getName] is not tied"
                }
            }
        }
    }
    check spares [expr {"sg13g2_sdfrbp_1" in $masters}] "cluster $cluster has no scan flop"
    foreach master $gate_masters {
        check spares [expr {$master in $masters}] "cluster $cluster has no $master"
    }
    lappend cluster_boxes [list $outline [lindex $clocks 0]]
}

proc outline_distance {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {hypot(max(0, $x1 - $x, $x - $x2), max(0, $y1 - $y, $y - $y2))}]
}

set bucket [expr {100 * $dbu}]
array set nearby {}
foreach entry $cluster_boxes {
    lassign [lindex $entry 0] x1 y1 x2 y2
    for {set i [expr {$x1 / $bucket - 1}]} {$i <= $x2 / $bucket + 1} {incr i} {
        for {set j [expr {$y1 / $bucket - 1}]} {$j <= $y2 / $bucket + 1} {incr j} {
            lappend nearby($i,$j) [lindex $entry 0]
        }
    }
}
set far 0
foreach entry $cells {
    lassign $entry inst box
    set master [$inst getMaster]
    if {![counted_cell $master]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    lassign $box x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set reached 0
    set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    if {[info exists nearby($key)]} {
        foreach outline $nearby($key) {
            if {[outline_distance $outline $x $y] <= 100 * $dbu} {
                set reached 1
                break
            }
        }
    }
    if {!$reached} {
        incr far
        check spares 0 "[$inst getName] at [um $x] [um $y] is over 100 um from every spare cluster"
    }
}
puts [format "check_floorplan: %d spare clusters, %.2f%% of the cell area; %d cells beyond 100 um of one" \
    [llength $cluster_boxes] $spare_percent $far]

set status_flops {}
foreach inst $scan_flops {
    if {[string match -nocase *status* [$inst getName]] && [clock_root [$inst findITerm CLK]] eq "clk_core"} {
        lappend status_flops $inst
    }
}
check spares [expr {[llength $status_flops] > 0}] "no clk_core STATUS register found"
if {[llength $status_flops]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $status_flops {
        lassign [box_list [$inst getBBox]] x1 y1 x2 y2
        set sum_x [expr {$sum_x + ($x1 + $x2) / 2.0}]
        set sum_y [expr {$sum_y + ($y1 + $y2) / 2.0}]
    }
    set status_x [expr {$sum_x / [llength $status_flops]}]
    set status_y [expr {$sum_y / [llength $status_flops]}]
    set nearest inf
    foreach entry $cluster_boxes {
        lassign $entry outline clock
        if {$clock eq "clk_core"} {
            set nearest [expr {min($nearest, [outline_distance $outline $status_x $status_y])}]
        }
    }
    check spares [expr {$nearest <= 50 * $dbu}] "the nearest clk_core spare cluster is [um $nearest] um from the STATUS registers"
}

# Verdict: up to 20 failed items of each group
array set count {}
foreach failure $failures {
    set group [lindex [split $failure :] 0]
    if {[incr count($group)] <= 20} {
        puts "check_floorplan: FAIL $failure"
    }
}
foreach group [lsort [array names count]] {
    puts "check_floorplan: $group: $count($group) failed items"
}
if {[llength $failures]} {
    puts "check_floorplan: FAIL, [llength $failures] of $checked items"
    exit 1
}
puts "check_floorplan: PASS, $checked items"
