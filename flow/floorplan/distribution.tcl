# Planned distribution trees, after the first global placement and scan
# stitching: scan_en to every SCE pin, each reset synchronizer's output to
# its domain's reset pins, and the memory port's write data and bit mask to
# the A_DIN and A_BM pins of the nine SRAMs.
#
# Each tree is built bottom-up over the placed sinks. Each sink belongs to
# a region: the channel or the rows between two macros of a column, the
# rows above or below a column's last macro, or the open core (the band).
# Within a region the sinks are split along the longer extent into even
# groups of at most eight (the kit's fan-out limit); each group gets one
# buffer at its centroid, off the macros, the gaps between banks and the
# channels' middles, and those buffers are grouped the same way, level by
# level. When a region is down to one buffer, that buffer joins the band's
# nodes, which are grouped like the sinks until a single buffer drives the
# tree from the root net. So no group spans two channels, or a channel and
# the band, and each channel gets one wire of each tree, where the router
# finds room: through the channel's mouth, along the strip between the
# column and the die edge, or over the banks. Each buffer is sized by its
# load: sink pins plus the group's estimated wire.
#
# Buffers that timing-driven placement put on these nets are taken out
# first, so each tree starts from the synthesized net.

# Hook scripts run inside a procedure, so what the procedures share is global
set ::dist_block [ord::get_db_block]
set ::dist_db [ord::get_db]
set ::dist_dbu [$::dist_block getDbUnitsPerMicron]

set ::dist_fanout 8

# Wire capacitance for sizing, pF/um: the slow corner's signal wire of
# flow/layer_rc.tcl
set ::dist_wire_cap 1.70324e-04

# Smallest buffer first, with the load (pF) at which its slow-corner output
# transition reaches about 0.26 ns in the kit's Liberty tables (the third
# load point of each table). A load beyond the last is driven by the last.
set ::dist_cells {sg13g2_buf_2 0.078 sg13g2_buf_4 0.156 sg13g2_buf_8 0.312}

# Input pin capacitance (pF) of the sinks, from the slow corner's Liberty:
# scan flops' SCE and RESET_B, the clock gate's SCE, SRAM A_DIN and A_BM
# pins (all 0.002 to 0.005 pF). One figure for all sinks keeps the sizing
# simple; 0.005 is the largest of them.
set ::dist_sink_cap 0.005
set ::dist_buffer_input_cap {sg13g2_buf_2 0.00245 sg13g2_buf_4 0.00346 sg13g2_buf_8 0.00800}

# Names that repairs give the buffers and inverters they insert
set ::dist_repair_names {^(rebuffer|load_slew|fanout|max_cap|wire|max_length|split)[0-9]+$}

proc dist_fail {message} {
    error "distribution: $message"
}

proc dist_xy {iterm} {
    set avg [$iterm getAvgXY]
    if {[lindex $avg 0]} {
        return [lrange $avg 1 2]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dist_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc dist_is_repair {inst} {
    return [expr {![$inst isDoNotTouch] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
        && [regexp $::dist_repair_names [$inst getName]]}]
}

proc dist_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    dist_fail "[$inst getName] has no output"
}

proc dist_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    dist_fail "[$inst getName] has no input"
}

# Net of the signal that a repair buffer or inverter chain carries: back
# through repair cells to the first other driver
proc dist_source_net {net} {
    while 1 {
        set driver [dist_driver $net]
        if {$driver eq "NULL" || ![dist_is_repair [$driver getInst]]} {
            return $net
        }
        set net [[dist_input [$driver getInst]] getNet]
    }
}

# Takes the repair buffers and inverters off a net and returns its loads,
# now on no net, in two lists: loads of the signal as it is and loads behind
# an odd number of the repair's inverters (timing-driven placement also
# stands its own inverters in for the netlist's).
proc dist_flatten {tree root} {
    set loads {}
    set inverted_loads {}
    set cells {}
    set nets {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] && $net ne $root} {
            dist_fail "a repair cell of [$root getName] drives a port"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dist_is_repair $inst]} {
                lappend cells $inst
                set out [[dist_output $inst] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                    lappend pending [list $out [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
                }
                continue
            }
            if {$inverted} {
                lappend inverted_loads $iterm
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm [concat $loads $inverted_loads] {
        $iterm disconnect
    }
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
            dist_fail "[$net getName] still has pins after its repair cells went"
        }
        odb::dbNet_destroy $net
    }
    return [list $loads $inverted_loads [llength $cells]]
}

# One inverter beside the root net's driver, for the loads that carry the
# signal inverted; returns its output net
proc dist_inverter {tree root loads} {
    set master [$::dist_db findMaster sg13g2_inv_2]
    set inst [odb::dbInst_create $::dist_block $master "dist_${tree}_inverted"]
    set net [odb::dbNet_create $::dist_block "dist_${tree}_inverted_net"]
    [dist_input $inst] connect $root
    [dist_output $inst] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    lassign [dist_xy [dist_driver $root]] x y
    lassign [dist_place $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    return $net
}

# Split along the longer extent until each group has at most $dist_fanout
# nodes: a set that needs k groups is cut where the first k/2 groups' share
# of its nodes ends, so that the groups come out even and near full. A node
# is {iterm x y ...}.
proc dist_partition {nodes} {
    set count [llength $nodes]
    if {$count <= $::dist_fanout} {
        return [list $nodes]
    }
    set groups [expr {($count + $::dist_fanout - 1) / $::dist_fanout}]
    set first [expr {round(double($count) * ($groups / 2) / $groups)}]
    set xs [lmap node $nodes {lindex $node 1}]
    set ys [lmap node $nodes {lindex $node 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $nodes]
    return [concat [dist_partition [lrange $sorted 0 [expr {$first - 1}]]] [dist_partition [lrange $sorted $first end]]]
}

# Rectilinear Steiner length of a net from its bounding box: half-perimeter
# times a factor for the pin count (1.0 up to three pins, then rising to
# about 1.4 at nine)
proc dist_wire_um {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dist_dbu)}]
    set pins [llength $points]
    set factor [expr {$pins <= 3 ? 1.0 : 1.0 + 0.066 * ($pins - 3)}]
    return [expr {$hpwl * $factor}]
}

proc dist_cell_for {load} {
    foreach {cell limit} $::dist_cells {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}

# Macros, in dbu: {name x1 y1 x2 y2}
set ::dist_macros {}
foreach inst [$::dist_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::dist_macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# Areas that a buffer may not stand on: macros, and blockages that take no
# cells. The hard ones are the gaps between back-to-back banks; the soft
# ones keep the channels' middles free for the buses in global placement,
# which detailed placement would not restore.
set ::dist_macro_areas [lmap macro $::dist_macros {lrange $macro 1 4}]
set ::dist_keepouts $::dist_macro_areas
foreach blockage [$::dist_block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend ::dist_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set ::dist_core [$::dist_block getCoreArea]

# A place in the core off the given areas (default: the buffers' keep-outs),
# nearest to the point
proc dist_place {x y {areas {}}} {
    if {![llength $areas]} {
        set areas $::dist_keepouts
    }
    set margin [expr {2 * $::dist_dbu}]
    set x [expr {min(max($x, [$::dist_core xMin] + $margin), [$::dist_core xMax] - $margin)}]
    set y [expr {min(max($y, [$::dist_core yMin] + $margin), [$::dist_core yMax] - $margin)}]
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach area $areas {
            lassign $area x1 y1 x2 y2
            if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
                # Only moves that stay in the core: a column stands at the
                # core edge, and a move past its outer side left the buffer
                # outside the rows, from where detailed placement took it
                # to the strip beside the column
                set choices {}
                foreach choice [list [list [expr {$x - $x1 + $margin}] [expr {$x1 - $margin}] $y] \
                    [list [expr {$x2 + $margin - $x}] [expr {$x2 + $margin}] $y] \
                    [list [expr {$y - $y1 + $margin}] $x [expr {$y1 - $margin}]] \
                    [list [expr {$y2 + $margin - $y}] $x [expr {$y2 + $margin}]]] {
                    lassign $choice step new_x new_y
                    if {$new_x >= [$::dist_core xMin] + $margin && $new_x <= [$::dist_core xMax] - $margin
                        && $new_y >= [$::dist_core yMin] + $margin && $new_y <= [$::dist_core yMax] - $margin} {
                        lappend choices $choice
                    }
                }
                if {![llength $choices]} {
                    dist_fail "no place in the core off the area [join $area { }] for a buffer"
                }
                lassign [lindex [lsort -real -index 0 $choices] 0] step x y
                set moved 1
            }
        }
        if {!$moved} {
            break
        }
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Region of a point off the macros: the macros next above and below it
# among those that span its x, as "below|above" (either may be empty), or
# "band" where there is none
proc dist_region {x y} {
    set below {}
    set above {}
    foreach macro $::dist_macros {
        lassign $macro name x1 y1 x2 y2
        if {$x < $x1 || $x > $x2} {
            continue
        }
        if {$y2 <= $y && ($below eq {} || $y2 > [lindex $below 4])} {
            set below $macro
        }
        if {$y1 >= $y && ($above eq {} || $y1 < [lindex $above 2])} {
            set above $macro
        }
    }
    if {$below eq {} && $above eq {}} {
        return band
    }
    return "[lindex $below 0]|[lindex $above 0]"
}

# Builds one tree from root_net to the sink pins (on no net). Returns the
# tree's buffers and nets, and its levels. last_at_root 1 puts the last
# buffer at the root net's driver instead of its loads' centroid.
proc dist_build {tree root_net sinks min_levels {last_at_root 0}} {
    if {[llength $sinks] == 0} {
        dist_fail "$tree has no sinks"
    }
    set root_driver [dist_driver $root_net]
    if {$root_driver ne "NULL"} {
        set root_xy [dist_xy $root_driver]
    } elseif {[llength [$root_net getBTerms]]} {
        set box [[lindex [$root_net getBTerms] 0] getBBox]
        set root_xy [list [$box xCenter] [$box yCenter]]
    } else {
        dist_fail "$tree: root net [$root_net getName] has no driver"
    }
    # A node is {iterm x y load region}; a sink's region is taken where its
    # pin is, off the macro whose edge holds it
    set nodes {}
    foreach iterm $sinks {
        lassign [dist_xy $iterm] x y
        set region [dist_region {*}[dist_place $x $y $::dist_macro_areas]]
        lappend nodes [list $iterm $x $y $::dist_sink_cap $region]
    }
    set buffers {}
    set nets {}
    set counts {}
    set level 0
    while {[llength $nodes] > 1 || $level < $min_levels} {
        incr level
        set by_region [dict create]
        foreach node $nodes {
            dict lappend by_region [lindex $node 4] $node
        }
        set groups {}
        dict for {region members} $by_region {
            if {$level > 1 && [llength $members] == 1 && [llength $nodes] > 1} {
                # The region's last buffer joins the band as it stands (a
                # sink always gets a buffer of its own region, on a leaf
                # net that repair may change)
                lappend groups [list pass band [lindex $members 0]]
                continue
            }
            set parts [dist_partition $members]
            foreach part $parts {
                lappend groups [list build [expr {[llength $parts] == 1 ? "band" : $region}] $part]
            }
        }
        set next {}
        set index 0
        foreach entry $groups {
            lassign $entry action region group
            if {$action eq "pass"} {
                lappend next [lreplace $group 4 4 band]
                continue
            }
            set points [lmap node $group {lrange $node 1 2}]
            if {$last_at_root && [llength $groups] == 1 && $level >= $min_levels} {
                lassign $root_xy x y
            } elseif {[llength $group] == 1} {
                # A chain buffer for depth stands halfway towards the root
                lassign [lindex $points 0] x y
                set x [expr {($x + [lindex $root_xy 0]) / 2.0}]
                set y [expr {($y + [lindex $root_xy 1]) / 2.0}]
            } else {
                set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
            }
            lassign [dist_place $x $y] x y
            set load [tcl::mathop::+ {*}[lmap node $group {lindex $node 3}]]
            set load [expr {$load + $::dist_wire_cap * [dist_wire_um [concat [list [list $x $y]] $points]]}]
            set cell [dist_cell_for $load]
            set name "dist_${tree}_l${level}_$index"
            set master [$::dist_db findMaster $cell]
            if {$master eq "NULL"} {
                dist_fail "no master $cell"
            }
            set inst [odb::dbInst_create $::dist_block $master $name]
            set net [odb::dbNet_create $::dist_block "${name}_net"]
            if {$inst eq "NULL" || $net eq "NULL"} {
                dist_fail "$name already exists"
            }
            [dist_output $inst] connect $net
            foreach node $group {
                [lindex $node 0] connect $net
            }
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend buffers [list $inst $level $load]
            lappend nets [list $net $level]
            dict incr counts "$level $cell"
            lappend next [list [dist_input $inst] $x $y [dict get $::dist_buffer_input_cap $cell] $region]
            incr index
        }
        set nodes $next
    }
    [lindex $nodes 0 0] connect $root_net
    return [list $buffers $nets $level $counts]
}

# Marks a built tree dont_touch. protect_leaves 0 leaves the nets into the
# sinks open to repair.
proc dist_protect {built protect_leaves} {
    lassign $built buffers nets levels
    foreach entry $buffers {
        [lindex $entry 0] setDoNotTouch 1
    }
    foreach entry $nets {
        lassign $entry net level
        if {$level > 1 || $protect_leaves} {
            $net setDoNotTouch 1
        }
    }
}

set ::dist_report [open $::env(RESULTS_DIR)/distribution_trees.txt w]
puts $::dist_report "# tree\troot net\tsinks\tremoved repair cells\tlevels\tbuffers by level and cell\tlargest load pF"

proc dist_record {tree root_net sinks removed built} {
    lassign $built buffers nets levels counts
    set largest [tcl::mathfunc::max {*}[lmap entry $buffers {lindex $entry 2}]]
    puts $::dist_report [join [list $tree [$root_net getName] [llength $sinks] $removed $levels $counts [format %.3f $largest]] \t]
    puts [format "distribution: %s from %s, %d sinks, %d repair cells removed, %d levels, %d buffers (%s), largest load %.3f pF" \
        $tree [$root_net getName] [llength $sinks] $removed $levels [llength $buffers] $counts $largest]
}

# ---------------------------------------------------------------------------
# scan_en: from the port's buffer to every SCE pin (scan flops, spare flops
# and clock gates). The flow's constraints leave scan_en's setup untimed and
# repair has no timing reason to change it, so the whole tree is dont_touch:
# in release 1.1 the setup repairs rebuilt 369 of its cells all the same.

set scan_port [$::dist_block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    dist_fail "no scan_en port net"
}
set scan_root [$scan_port getNet]
set port_loads [$scan_root getITerms]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_root [[dist_output [[lindex $port_loads 0] getInst]] getNet]
}
lassign [dist_flatten scan_en $scan_root] sinks inverted removed
if {[llength $inverted]} {
    dist_fail "[llength $inverted] loads of scan_en are behind an odd number of inverters"
}
# The clock gates of registers with a reset take scan_en through an OR with
# the inverted reset (open during reset): those gates' SCE pins hang behind
# the OR gates, which are sinks of the scan_en tree and roots of trees of
# their own
set gate_roots {}
set sce_count 0
foreach iterm $sinks {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr sce_count
    } else {
        lappend gate_roots [[dist_output [$iterm getInst]] getNet]
    }
}
set scan_flops 0
foreach inst [$::dist_block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr scan_flops
    }
}
set gate_trees {}
set behind_gates 0
foreach gate_root $gate_roots {
    lassign [dist_flatten scan_en_gates_[llength $gate_trees] $gate_root] gate_sinks gate_inverted gate_removed
    if {[llength $gate_inverted]} {
        dist_fail "[llength $gate_inverted] loads of [$gate_root getName] are behind an odd number of inverters"
    }
    foreach load $gate_sinks {
        if {[[$load getMTerm] getName] ne "SCE"} {
            dist_fail "scan_en reaches [[$load getInst] getName]/[[$load getMTerm] getName] through [$gate_root getName], not an SCE pin"
        }
    }
    incr behind_gates [llength $gate_sinks]
    lappend gate_trees [list $gate_root $gate_sinks $gate_removed]
}
if {$sce_count + $behind_gates != $scan_flops} {
    dist_fail "scan_en reaches $sce_count SCE pins and $behind_gates behind [llength $gate_roots] gates, of $scan_flops cells with one"
}
puts "distribution: scan_en reaches $sce_count SCE pins, and $behind_gates behind [llength $gate_roots] gates"
set built [dist_build scan_en $scan_root $sinks 1]
dist_protect $built 1
dist_record scan_en $scan_root $sinks $removed $built
set gate_index 0
foreach entry $gate_trees {
    lassign $entry gate_root gate_sinks gate_removed
    set built [dist_build scan_en_gates_$gate_index $gate_root $gate_sinks 1]
    dist_protect $built 1
    dist_record scan_en_gates_$gate_index $gate_root $gate_sinks $gate_removed $built
    incr gate_index
}

# ---------------------------------------------------------------------------
# Reset: from the test-bypass multiplexer behind each synchronizer's second
# stage to every pin of its net (the domain's RESET_B pins). Recovery and
# removal are timed at each domain's clock; the tree is sized by load and
# kept as built (dont_touch).

foreach domain {core cfg} {
    set stage2 {}
    foreach inst [$::dist_block getInsts] {
        if {[string match "u_reset_sync_${domain}.release_stage2*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
            lappend stage2 $inst
        }
    }
    if {[llength $stage2] != 1} {
        dist_fail "[llength $stage2] second stages of u_reset_sync_$domain, expected 1"
    }
    # the multiplexer may sit behind buffers that timing-driven placement
    # put on the second stage's output
    set muxes {}
    set pending [list [[[lindex $stage2 0] findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
                lappend muxes $inst
            } elseif {[dist_is_repair $inst] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[dist_output $inst] getNet]
            }
        }
    }
    if {[llength $muxes] != 1} {
        dist_fail "u_reset_sync_$domain drives [llength $muxes] test-bypass multiplexers, expected 1"
    }
    set reset_root [[dist_output [lindex $muxes 0]] getNet]
    lassign [dist_flatten reset_$domain $reset_root] sinks inverted removed
    if {[llength $inverted]} {
        dist_fail "[llength $inverted] loads of the $domain reset are behind an odd number of inverters"
    }
    set reset_pins [llength [lsearch -all -inline [lmap iterm $sinks {[$iterm getMTerm] getName}] RESET_B]]
    if {$reset_pins == 0} {
        dist_fail "the reset net [$reset_root getName] of $domain reaches no RESET_B pin"
    }
    set built [dist_build reset_$domain $reset_root $sinks 1]
    dist_protect $built 1
    dist_record reset_$domain $reset_root $sinks $removed $built
}

# ---------------------------------------------------------------------------
# Memory port: every signal into the SRAMs' A_DIN and A_BM pins. A signal's
# other loads (logic of u_regs) stay on its net. Each tree has at least two
# levels, as many as the shallowest write-data path of release 1.1, whose
# delay holds the SRAMs' input hold time at the fast corner. The leaf nets
# into the SRAM pins stay open to hold repair; the rest is dont_touch.
# The last buffer of each tree stands at its root's driver: the write data
# registers sit in the rows below the east column, and from there the
# wires reach the east channels along the strip at the die edge, as the
# repairs' buffering had them; a last buffer at the centroid, in the band,
# drew them through the east channels' mouths instead.

set sram_pins [dict create]
set sram_count 0
foreach inst [$::dist_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr sram_count
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_(DIN|BM)\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set root [dist_source_net [$iterm getNet]]
            set driver [dist_driver $root]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            dict lappend sram_pins [$root getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {$sram_count != $::env(BANK_COUNT) + 1 || [dict size $sram_pins] == 0} {
    dist_fail "$sram_count SRAMs and [dict size $sram_pins] driven signals into A_DIN and A_BM"
}
set port_trees 0
set port_sinks 0
proc dist_is_sram_pin {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] && [regexp {^A_(DIN|BM)\[} [[$iterm getMTerm] getName]]}]
}
dict for {root_name pins} $sram_pins {
    set root [$::dist_block findNet $root_name]
    set tree "mem_$port_trees"
    lassign [dist_flatten $tree $root] loads inverted_loads removed
    # Each polarity: SRAM pins get a tree, other loads stay on the net
    set found 0
    foreach polarity {as_is inverted} {
        set these [expr {$polarity eq "as_is" ? $loads : $inverted_loads}]
        if {![llength $these]} {
            continue
        }
        set net [expr {$polarity eq "as_is" ? $root : [dist_inverter $tree $root {}]}]
        set sinks {}
        foreach iterm $these {
            if {[dist_is_sram_pin $iterm]} {
                lappend sinks $iterm
            } else {
                $iterm connect $net
            }
        }
        if {![llength $sinks]} {
            continue
        }
        set name [expr {$polarity eq "as_is" ? $tree : "${tree}_inverted"}]
        set built [dist_build $name $net $sinks 2 1]
        dist_protect $built 0
        dist_record $name $net $sinks $removed $built
        incr found [llength $sinks]
        incr port_sinks [llength $sinks]
    }
    if {$found != [llength $pins]} {
        dist_fail "$root_name: [llength $pins] SRAM pins traced back to it, $found found below it"
    }
    incr port_trees
}
puts "distribution: memory port, $port_trees signals to $port_sinks SRAM pins"
close $::dist_report
