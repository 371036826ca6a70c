# The upper levels of clk_core's tree, placed from the floorplan
#
# Left to itself, the tree builder picks the root and the levels above its
# clusters from the sinks' spread and the wire from the port, and small
# changes of the outline change them. In release 1.5's outline its root sat
# 285 um from the port and drove four branches (9 levels, 1.57 to 1.65 ns);
# in an outline 7.6 um taller it buffered the port wire, put the root 515 um
# from the port and built the levels above the clusters two-way
# (1-1-2-4-6): 12 levels, 2.07 to 2.16 ns, with a level-2 net across bank
# B3 (runs/034_clock_top.rst). So the three upper levels are built here and
# the builder builds the rest below them:
#
#   level 1  the root, a buf_16 at the band's centre (between the bank
#            columns, at the core's mid-height), driven by the port
#   level 2  three buf_16 at the root's height: the west column's and the
#            east column's at their inner edges, the band's at the root
#   level 3  one buf_16 per region, at the centre of the region's
#            registers: in each column the upper channel (between its first
#            two banks), the lower channel (below its middle banks) and the
#            street (below its last bank: the input stage and G on the
#            west, the register block on the east); the band in four
#            quadrants about the root. The four-bank derivative's columns
#            hold one pair each, so a column has its channel and its street
#            alone.
#
# Every region then hangs three levels below the port, whatever the
# outline, and the builder balances regions of 230 to 970 registers. The
# regions come from the banks' places; a sink is a clock pin of a register
# or clock gate on clk_core's net after the SRAM clock pins have left it
# (flow/clock/pre_cts.tcl), and it goes to the region of the registers that
# it clocks. The cells are dont_touch, so that neither the builder nor the
# repairs remove or resize them (the routed tree's balancing,
# flow/clock/balance_tree.tcl, leaves dont_touch cells as they are too).

set top_cell sg13g2_buf_16
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc top_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Columns and their gaps from the banks
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(BANK_MASTER)} {
        lappend banks $inst
    }
}
if {[llength $banks] != $::env(BANK_COUNT)} {
    error "clock_top: expected $::env(BANK_COUNT) banks, found [llength $banks]"
}
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set ::top_west_edge [$core xMin]
set ::top_east_edge [$core xMax]
foreach side {west east} {
    set ::column_banks($side) {}
}
foreach bank $banks {
    set box [$bank getBBox]
    if {[$box xCenter] < $middle_x} {
        lappend ::column_banks(west) [list [$box yMin] [$box yMax]]
        set ::top_west_edge [expr {max($::top_west_edge, [$box xMax])}]
    } else {
        lappend ::column_banks(east) [list [$box yMin] [$box yMax]]
        set ::top_east_edge [expr {min($::top_east_edge, [$box xMin])}]
    }
}
foreach side {west east} {
    if {[llength $::column_banks($side)] != $::env(BANK_COUNT) / 2} {
        error "clock_top: expected [expr {$::env(BANK_COUNT) / 2}] banks in the $side column, found [llength $::column_banks($side)]"
    }
    # banks from north to south; the upper channel lies below the first,
    # the street below the last
    set ::column_banks($side) [lsort -integer -decreasing -index 0 $::column_banks($side)]
    set ::upper_floor($side) [lindex $::column_banks($side) 1 1]
    set ::street_top($side) [lindex $::column_banks($side) end 0]
}

set ::top_root_x [expr {($::top_west_edge + $::top_east_edge) / 2}]
set ::top_root_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc top_region {x y} {
    if {$x > $::top_west_edge && $x < $::top_east_edge} {
        set north_south [expr {$y >= $::top_root_y ? "north" : "south"}]
        set east_west [expr {$x >= $::top_root_x ? "east" : "west"}]
        return band_${north_south}${east_west}
    }
    set side [expr {$x <= $::top_west_edge ? "west" : "east"}]
    if {$y >= $::upper_floor($side)} {
        return ${side}_upper
    }
    if {$y >= $::street_top($side)} {
        return ${side}_lower
    }
    return ${side}_street
}

# Sinks by region. A clock gate counts where its registers are: each sink
# stands for the register clock pins below it, and a region's buffer goes
# to the centre of those registers.
proc top_registers {iterm} {
    set inst [$iterm getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    set registers {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                lappend registers {*}[top_registers $load]
            }
        }
    }
    return $registers
}

set clock_net [$block findNet clk_core]
array set region_pins {}
array set region_registers {}
array set region_x {}
array set region_y {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set registers [top_registers $iterm]
    if {![llength $registers]} {
        error "clock_top: [[$iterm getInst] getName] on clk_core clocks no register"
    }
    set xs {}
    set ys {}
    foreach register $registers {
        set box [$register getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set region [top_region $x $y]
    lappend region_pins($region) "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr region_registers($region) [llength $registers]
    lappend region_x($region) {*}$xs
    lappend region_y($region) {*}$ys
}

# Level 1: the root at the band's centre
set root_x $::top_root_x
set root_y $::top_root_y
set root [insert_buffer -buffer_cell $top_cell -net clk_core \
    -location [list [top_um $root_x] [top_um $root_y]] -buffer_name clk_core_root -net_name clk_core_root]
set_dont_touch $root
puts [format "clock_top: root %s at (%.0f %.0f)" [get_full_name $root] [top_um $root_x] [top_um $root_y]]

# Level 2: the west column, the band and the east column, the columns'
# buffers at their inner edges. CLOCK_TOP_COLUMN_Y (flow configuration)
# gives their height: "root" (the base) at the root's; "regions" at the
# mean height of the column's level-3 buffers. The four-bank derivative's
# column has two regions, its channel at 673 um and its street at about
# 150 um, 390 um below the root; with the column's buffer at the root's
# height the east one's net was routed to 2,150 um and both level-3
# buffers on it saw 0.200 ns of slew at the slow corner.
set inset [expr {round($::env(CLOCK_TOP_COLUMN_INSET) * $dbu)}]
set group_x [dict create west [expr {$::top_west_edge + $inset}] band $root_x east [expr {$::top_east_edge - $inset}]]
foreach group {west band east} {
    set pins {}
    set centres {}
    foreach region [array names region_pins] {
        if {[string match ${group}_* $region]} {
            lappend pins {*}$region_pins($region)
            lappend centres [expr {[tcl::mathop::+ {*}$region_y($region)] / double($region_registers($region))}]
        }
    }
    if {![llength $pins]} {
        error "clock_top: no clock sink in the $group group"
    }
    set x [dict get $group_x $group]
    set y $root_y
    switch $::env(CLOCK_TOP_COLUMN_Y) {
        root {}
        regions {
            if {$group ne "band"} {
                set y [expr {round([tcl::mathop::+ {*}$centres] / [llength $centres])}]
            }
        }
        default {
            error "clock_top: CLOCK_TOP_COLUMN_Y is '$::env(CLOCK_TOP_COLUMN_Y)', not root or regions"
        }
    }
    set buffer [insert_buffer -buffer_cell $top_cell -load_pins [get_pins $pins] \
        -location [list [top_um $x] [top_um $y]] -buffer_name clk_core_$group -net_name clk_core_$group]
    set_dont_touch $buffer
    puts [format "clock_top: %-13s %4d sinks, buffer at (%.0f %.0f)" $group [llength $pins] [top_um $x] [top_um $y]]
}

# Level 3: a buffer per region at the centre of its registers.
# CLOCK_TOP_COLUMN_REGION_X (flow configuration): "centre" (the base), or
# "outer" for the column regions' buffers 30 um inside the column's outer
# core edge
foreach region [lsort [array names region_pins]] {
    set count $region_registers($region)
    set x [expr {[tcl::mathop::+ {*}$region_x($region)] / $count}]
    set y [expr {[tcl::mathop::+ {*}$region_y($region)] / $count}]
    if {![string match band_* $region]} {
        switch $::env(CLOCK_TOP_COLUMN_REGION_X) {
            centre {}
            outer {
                set x [expr {[string match west_* $region] ? [$core xMin] + 30 * $dbu : [$core xMax] - 30 * $dbu}]
            }
            default {
                error "clock_top: CLOCK_TOP_COLUMN_REGION_X is '$::env(CLOCK_TOP_COLUMN_REGION_X)', not centre or outer"
            }
        }
    }
    set buffer [insert_buffer -buffer_cell $top_cell -load_pins [get_pins $region_pins($region)] \
        -location [list [top_um $x] [top_um $y]] -buffer_name clk_core_$region -net_name clk_core_$region]
    set_dont_touch $buffer
    puts [format "clock_top: %-13s %4d sinks, %4d registers, buffer at (%.0f %.0f)" $region \
        [llength $region_pins($region)] $count [top_um $x] [top_um $y]]
}

# After the tree builder: one driver for each level-3 buffer. The builder
# buffers the level-2 nets, and may give two level-3 buffers of a column
# one buffer: in the base of commit f1793f9 a buf_16 beside the west
# column's level-2 buffer drove the upper and lower channels' buffers, some
# 450 um west and 320 um north and south of it, and their inputs read 0.206
# and 0.201 ns of slew at the slow corner on the routed layout, where each
# level-3 buffer with a driver of its own read under 0.14 ns. Each further
# level-3 buffer on such a driver gets a copy of that driver, at its place
# and on its input net. Called from flow/post_cts.tcl, before the SRAM
# clocks hang on the tree; the detailed placement there legalizes the
# copies.
proc top_split_level3_drivers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    array set by_driver {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_core_(west|east|band)_[a-z]+[0-9]*$} [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock_top: level-3 buffer [$inst getName] has no driver"
        }
        lappend by_driver([[$driver getInst] getName]) $inst
    }
    set copies 0
    foreach name [lsort [array names by_driver]] {
        set loads $by_driver($name)
        if {[llength $loads] < 2 || [regexp {^clk_core_(root|west|band|east)[0-9]*$} $name]} {
            continue
        }
        set driver [$block findInst $name]
        set master [$driver getMaster]
        set input [[$driver findITerm A] getNet]
        foreach load [lrange $loads 1 end] {
            set copy [odb::dbInst_create $block $master "${name}_level3_[incr copies]"]
            $copy setLocation {*}[$driver getLocation]
            $copy setOrient [$driver getOrient]
            $copy setPlacementStatus PLACED
            set net [odb::dbNet_create $block "[$copy getName]_net"]
            $net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $net
            # the level-3 buffer is dont_touch, and stays so
            $load setDoNotTouch 0
            [$load findITerm A] disconnect
            [$load findITerm A] connect $net
            $load setDoNotTouch 1
            puts [format "clock_top: %s drives %s alone, a copy of %s (%s)" [$copy getName] [$load getName] \
                $name [$master getName]]
        }
    }
    if {$copies} {
        global_connect
    }
    puts "clock_top: $copies level-3 drivers copied"
}

# After the tree builder: each clock buffer hangs on the nearest of the
# drivers that share its parent net. The builder clusters a gated branch's
# buffers by its own measure, and may leave one with a driver far away
# while a sibling driver stands beside it: in the derivative's layout of
# commit 5d090ee, slot 1's gated branch had a leaf buffer 259 um from its
# level-2 driver and 14 um from that driver's sibling, and the seven leaves
# on that driver read up to 0.156 ns of input slew at the slow corner on the
# routed layout. A buffer moves to a sibling driver only if that driver is
# under half as far and the own driver over top_sibling_reach_um away;
# the routed balance then evens out the latencies. Called from
# flow/post_cts.tcl, before the SRAM clocks hang on the tree.
set ::top_sibling_reach_um 150
proc top_is_tree_buffer {inst} {
    return [expr {[string match clk* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc top_distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc top_nearest_sibling_drivers {} {
    set block [ord::get_db_block]
    set moves {}
    foreach driver [$block getInsts] {
        if {![top_is_tree_buffer $driver]} {
            continue
        }
        set siblings {}
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            set other [$iterm getInst]
            if {$other ne $driver && [$iterm isInputSignal] && [top_is_tree_buffer $other]} {
                lappend siblings $other
            }
        }
        if {![llength $siblings]} {
            continue
        }
        foreach iterm [[[$driver findITerm X] getNet] getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![top_is_tree_buffer $load]} {
                continue
            }
            set own [top_distance_um $load $driver]
            set nearest ""
            set nearest_um $own
            foreach sibling $siblings {
                set distance [top_distance_um $load $sibling]
                if {$distance < $nearest_um} {
                    set nearest $sibling
                    set nearest_um $distance
                }
            }
            if {$nearest ne "" && $own > $::top_sibling_reach_um && $nearest_um < 0.5 * $own} {
                lappend moves [list $load $driver $nearest $own $nearest_um]
            }
        }
    }
    foreach move $moves {
        lassign $move load driver nearest own nearest_um
        set touch [$load isDoNotTouch]
        $load setDoNotTouch 0
        [$load findITerm A] disconnect
        [$load findITerm A] connect [[$nearest findITerm X] getNet]
        $load setDoNotTouch $touch
        puts [format "clock_top: %s moves from %s (%.0f um) to %s (%.0f um)" [$load getName] \
            [$driver getName] $own [$nearest getName] $nearest_um]
    }
    puts "clock_top: [llength $moves] tree buffers moved to a nearer sibling driver"
}
