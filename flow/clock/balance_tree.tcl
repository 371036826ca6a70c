# clk_core's tree balanced at the registers on the extracted layout
# (procedures; flow/route/post_detail_route.tcl calls tree_balance)
#
# The tree builder balances the branches by its own delay model, within
# 0.08 ns on the 7.142 ns layouts. Extracted, the registers spread over
# 0.20 to 0.28 ns: the SRAM clocks of flow/clock/sram_clock.tcl load some of
# the tree's nets, and routed wires differ from the estimate by up to
# 0.11 ns on a branch (branches in the channels beside the read buses came
# late, the input stage's early). The target is 0.15 ns at the slow corner
# (make clock_report). So the routed tree is balanced again here, on the
# flow's extraction, by its own buffers.
#
# Method. The tree is read from the clk_core port down through buffers,
# inverters and clock gates to the register clock pins; the SRAM clocks,
# early on purpose, are left out. The registers are to lie in a window of
# skew_goal below a ceiling, the arrival that all but a small share of them
# meet. In each round the register furthest outside the window is taken,
# and the tree buffers above it, from the root down, are tried in turn at
# other sizes: smaller to make an early register later, larger to make a
# late one earlier. A size is timed with the registers under the buffer's
# parent, the only ones it can move, and stays if it lowers their summed
# distance outside the window and keeps the buffer's output slew under
# tree_slew_limit; the first buffer, from the root, with such a size takes
# the best one. A register for which no buffer helps is left, with its
# branch. The rounds stop when every register is in the window, or none is
# left to try. Only sizes change, so the extracted wires stay valid while
# sizes are tried.
#
# A branch whose registers all stay below the window once the sizes are
# settled gets a delay buffer ahead of its top cell (tree_delay_insert).
# Below a clock gate sized by the builder, with its leaves at the slew
# limit, no size moves it: on the base of commit f1793f9 the registers of
# the result buffer's two entry gates, on the band's south-east buffer
# directly, read 1.49 to 1.54 ns against a window from 1.59 ns (0.188 ns
# of spread), and in the derivative a gate and a leaf group of the band's
# north quadrants lay as early.

set ::tree_sizes {1 2 4 8 16}
set ::tree_tolerance 0.005
set ::tree_slew_limit 0.12
set ::tree_rounds_max 400
set ::tree_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
# Slew at a tree buffer's input. On the base of commit f1793f9 the buf_8
# that the builder put below one coefficient byte's clock gate (a
# sg13g2_slgcp_1) read 0.154 ns at its input and the gate 0.153 ns at its
# output, over the 0.15 ns allowed at every clock pin. A buffer over this
# limit first steps down to the largest size that brings it under
# (tree_slew_repair), and a size tried later stays only if the slew at the
# buffer's input is then within the limit, or no higher than before.
set ::tree_input_slew_limit 0.14

proc tree_is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc tree_is_tree_cell {inst} {
    if {[string match sram_clock* [$inst getName]]} {
        return 0
    }
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]
}

proc tree_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Reads the tree: ::tree_parent(cell or register pin) is the tree cell that
# drives it ("" at the port net), ::tree_below(cell) the register pins
# under a cell, ::tree_pins every register pin
proc tree_read {} {
    array unset ::tree_parent
    array unset ::tree_below
    set ::tree_pins {}
    set block [ord::get_db_block]
    set pending [list [list [$block findNet clk_core] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net driver
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set mterm [[$iterm getMTerm] getName]
            if {[tree_is_register $inst]} {
                if {$mterm eq "CLK"} {
                    set pin "[$inst getName]/CLK"
                    lappend ::tree_pins $pin
                    set ::tree_parent($pin) $driver
                }
            } elseif {[tree_is_tree_cell $inst] && $mterm in {A CLK}} {
                set name [$inst getName]
                set ::tree_parent($name) $driver
                set ::tree_below($name) {}
                set output [tree_output_net $inst]
                if {$output ne "NULL"} {
                    lappend pending [list $output $name]
                }
            }
        }
    }
    foreach pin $::tree_pins {
        set cell $::tree_parent($pin)
        while {$cell ne ""} {
            lappend ::tree_below($cell) $pin
            set cell $::tree_parent($cell)
        }
    }
}

proc tree_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Earliest and latest arrival over some register pins
proc tree_span_of {pins} {
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [tree_arrival $pin]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list $low $high]
}

# Window violation of some register pins: how far each lies below the
# window's floor or above its ceiling, summed
proc tree_violation {pins floor ceiling} {
    set total 0.0
    foreach pin $pins {
        set arrival [tree_arrival $pin]
        if {$arrival < $floor} {
            set total [expr {$total + $floor - $arrival}]
        } elseif {$arrival > $ceiling} {
            set total [expr {$total + $arrival - $ceiling}]
        }
    }
    return $total
}

proc tree_scope_pins {scope} {
    if {$scope eq ""} {
        return $::tree_pins
    }
    return $::tree_below($scope)
}

proc tree_slew_ok {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            return [expr {[get_property [get_pins $pin] slew_max] <= $::tree_slew_limit}]
        }
    }
    return 1
}

proc tree_input_slew {inst} {
    return [get_property [get_pins "[$inst getName]/A"] slew_max]
}

proc tree_input_slew_ok {inst before} {
    set after [tree_input_slew $inst]
    return [expr {$after <= $::tree_input_slew_limit || $after <= $before + 0.001}]
}

# Buffers of the tree with an input slew over tree_input_slew_limit, each
# at the largest smaller size that brings it under the limit with its
# output slew within tree_slew_limit; the rounds then balance the registers
# anew. Returns the buffers resized, as {name old new}.
proc tree_slew_repair {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set resized {}
    foreach name [lsort [array names ::tree_below]] {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
            continue
        }
        set before [tree_input_slew $inst]
        if {$before <= $::tree_input_slew_limit} {
            continue
        }
        set master [[$inst getMaster] getName]
        set chosen ""
        foreach other [lreverse $::tree_sizes] {
            if {$other >= $size} {
                continue
            }
            $inst swapMaster [$db findMaster sg13g2_buf_$other]
            if {[tree_input_slew $inst] <= $::tree_input_slew_limit && [tree_slew_ok $inst]} {
                set chosen sg13g2_buf_$other
                break
            }
        }
        if {$chosen eq ""} {
            $inst swapMaster [$db findMaster $master]
            puts [format "balance_tree: %s input slew %.3f ns, over %.2f ns; no smaller size helps" \
                $name $before $::tree_input_slew_limit]
        } else {
            lappend resized [list $name $master $chosen]
            puts [format "balance_tree: %s input slew %.3f ns, over %.2f ns: %s for %s, now %.3f ns" \
                $name $before $::tree_input_slew_limit $chosen $master [tree_input_slew $inst]]
        }
    }
    return $resized
}

# Tree cells above a register pin, root first
proc tree_ancestors {pin} {
    set chain {}
    set cell $::tree_parent($pin)
    while {$cell ne ""} {
        set chain [linsert $chain 0 $cell]
        set cell $::tree_parent($cell)
    }
    return $chain
}

# Tries the other sizes of one tree buffer; a size can move only the
# registers under the buffer's parent, so only those are timed again.
# Returns the best {violation master} that lowers their window violation
# by more than the tolerance, or {}
proc tree_try {name direction floor ceiling} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
        return {}
    }
    # the port buffer at the root is dont_touch, and sized with the ports
    if {[$inst isDoNotTouch]} {
        return {}
    }
    set pins [tree_scope_pins $::tree_parent($name)]
    set before [tree_violation $pins $floor $ceiling]
    set input_slew [tree_input_slew $inst]
    set best {}
    foreach other $::tree_sizes {
        if {($direction eq "later" && $other >= $size) || ($direction eq "earlier" && $other <= $size)} {
            continue
        }
        $inst swapMaster [$db findMaster sg13g2_buf_$other]
        set after [tree_violation $pins $floor $ceiling]
        set slew_ok [expr {[tree_slew_ok $inst] && [tree_input_slew_ok $inst $input_slew]}]
        $inst swapMaster [$db findMaster $master]
        if {$slew_ok && $after < $before - $::tree_tolerance && (![llength $best] || $after < [lindex $best 0])} {
            set best [list $after sg13g2_buf_$other]
        }
    }
    return $best
}

# Leaves made smaller. Once the registers are balanced, each buffer that
# drives register clock pins is tried one size smaller, the largest first:
# it then draws less power and loads its parent's net less. The tree
# builder sizes leaves for a slew of 84 ps at the registers, and a leaf
# one size smaller costs some 0.02 ns of arrival; the smaller size stays if
# it does not add to the window violation of the registers under the
# buffer's parent and keeps the buffer's output slew under tree_slew_limit.
# A run of the tree builder with a slew aim of 0.12 ns instead saved 0.8 mW
# but left 0.17 ns of skew at the registers (runs/029_power_recovery.rst).
# Returns the buffers resized, as {name old new}.
proc tree_downsize {floor ceiling} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set leaves [dict create]
    foreach pin $::tree_pins {
        set parent $::tree_parent($pin)
        if {$parent ne ""} {
            dict set leaves $parent 1
        }
    }
    set candidates {}
    foreach name [dict keys $leaves] {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
            continue
        }
        lappend candidates [list $size $name]
    }
    set resized {}
    foreach entry [lsort -integer -decreasing -index 0 $candidates] {
        lassign $entry size name
        set index [lsearch -exact $::tree_sizes $size]
        if {$index <= 0} {
            continue
        }
        set smaller sg13g2_buf_[lindex $::tree_sizes [expr {$index - 1}]]
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set pins [tree_scope_pins $::tree_parent($name)]
        set before [tree_violation $pins $floor $ceiling]
        $inst swapMaster [$db findMaster $smaller]
        if {[tree_slew_ok $inst] && [tree_violation $pins $floor $ceiling] <= $before + 0.0001} {
            lappend resized [list $name $master $smaller]
        } else {
            $inst swapMaster [$db findMaster $master]
        }
    }
    return $resized
}

# The clock input of a tree cell (A of a buffer, CLK of a gate)
proc tree_input_iterm {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "balance_tree: [$inst getName] has no clock input"
}

# A delay buffer ahead of a tree cell, at its place, on its input net;
# returns the buffer's name
proc tree_delay_put {name master} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [tree_input_iterm $inst]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins "$name/[[$input getMTerm] getName]"] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name tree_delay -net_name tree_delay]
    return [get_full_name $buffer]
}

# The delay buffer taken out again: the cell back on the buffer's input net
proc tree_delay_take {name buffer_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set buffer [$block findInst $buffer_name]
    set input [tree_input_iterm $inst]
    set source [[$buffer findITerm A] getNet]
    set between [$input getNet]
    $input disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $between
    $input connect $source
}

# Tops of the early branches: tree cells whose registers all lie more than
# the tolerance below the floor, under a parent whose registers do not.
# The port's buffer at the root, dont_touch and sized with the ports, is
# left out.
proc tree_early_tops {floor} {
    set tops {}
    foreach name [array names ::tree_below] {
        set pins $::tree_below($name)
        if {![llength $pins] || $::tree_parent($name) eq ""} {
            continue
        }
        lassign [tree_span_of $pins] low high
        if {$high >= $floor - $::tree_tolerance} {
            continue
        }
        lassign [tree_span_of $::tree_below($::tree_parent($name))] parent_low parent_high
        if {$parent_high >= $floor - $::tree_tolerance} {
            lappend tops $name
        }
    }
    return [lsort $tops]
}

# Each early branch gets the buffer of tree_delay_cells that lowers its
# registers' window violation most, by more than the tolerance; tried on
# the extraction, the new net short and without parasitics. The buffers
# stay in. Returns {name insert master buffer} for each.
proc tree_delay_insert {floor ceiling} {
    set inserted {}
    foreach name [tree_early_tops $floor] {
        set pins $::tree_below($name)
        set before [tree_violation $pins $floor $ceiling]
        set best {}
        foreach master $::tree_delay_cells {
            set buffer [tree_delay_put $name $master]
            set after [tree_violation $pins $floor $ceiling]
            tree_delay_take $name $buffer
            if {$after < $before - $::tree_tolerance && (![llength $best] || $after < [lindex $best 0])} {
                set best [list $after $master]
            }
        }
        if {[llength $best]} {
            set buffer [tree_delay_put $name [lindex $best 1]]
            lappend inserted [list $name insert [lindex $best 1] $buffer]
            lassign [tree_span_of $pins] low high
            puts [format "balance_tree: %s ahead of %s, its %d registers now %.3f to %.3f ns" \
                [lindex $best 1] $name [llength $pins] $low $high]
        }
    }
    return $inserted
}

# Balances the tree into a window of skew_goal below the ceiling, the
# arrival that all but ceiling_share of the registers meet, or the ceiling
# given. Returns {added resized spread ceiling}: the delay buffers put in
# as {name insert master buffer} (they stay in), the buffers resized as
# {name old new}, the registers' spread at the end, and the ceiling.
proc tree_balance {skew_goal ceiling_share {ceiling ""}} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set resized {}
    tree_read
    set arrivals {}
    foreach pin $::tree_pins {
        lappend arrivals [list $pin [tree_arrival $pin]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set count [llength $arrivals]
    set low [lindex $arrivals 0 1]
    set high [lindex $arrivals end 1]
    if {$ceiling eq ""} {
        set ceiling [lindex $arrivals [expr {min($count - 1, int(ceil($count * (1.0 - $ceiling_share))))}] 1]
    }
    set floor [expr {$ceiling - $skew_goal}]
    puts [format "balance_tree: clk_core, %d registers from %.3f to %.3f ns (spread %.3f); window %.3f to %.3f ns" \
        $count $low $high [expr {$high - $low}] $floor $ceiling]
    set resized [tree_slew_repair]
    set stuck [dict create]
    set rounds 0
    while {$rounds < $::tree_rounds_max} {
        # The register furthest outside the window
        set target ""
        set furthest 0.0
        foreach pin $::tree_pins {
            if {[dict exists $stuck $pin]} {
                continue
            }
            set arrival [tree_arrival $pin]
            if {$floor - $arrival > max($furthest, $::tree_tolerance)} {
                set furthest [expr {$floor - $arrival}]
                set target [list $pin later]
            } elseif {$arrival - $ceiling > max($furthest, $::tree_tolerance)} {
                set furthest [expr {$arrival - $ceiling}]
                set target [list $pin earlier]
            }
        }
        if {$target eq ""} {
            break
        }
        lassign $target pin direction
        set done 0
        foreach name [tree_ancestors $pin] {
            set best [tree_try $name $direction $floor $ceiling]
            if {![llength $best]} {
                continue
            }
            set inst [$block findInst $name]
            lappend resized [list $name [[$inst getMaster] getName] [lindex $best 1]]
            $inst swapMaster [$db findMaster [lindex $best 1]]
            set done 1
            break
        }
        if {!$done} {
            # No buffer above this register helps: its branch stays as it is
            set parent $::tree_parent($pin)
            foreach other [tree_scope_pins $parent] {
                if {$::tree_parent($other) eq $parent} {
                    dict set stuck $other 1
                }
            }
            dict set stuck $pin 1
        }
        incr rounds
    }
    set added [tree_delay_insert $floor $ceiling]
    if {[llength $added]} {
        tree_read
    }
    set downsized [tree_downsize $floor $ceiling]
    set resized [concat $resized $downsized]
    lassign [tree_span_of $::tree_pins] low high
    set outside 0
    foreach pin $::tree_pins {
        set arrival [tree_arrival $pin]
        if {$arrival < $floor - $::tree_tolerance || $arrival > $ceiling + $::tree_tolerance} {
            incr outside
        }
    }
    puts [format "balance_tree: %d rounds, %d buffers resized, %d of them leaves made smaller, %d delay buffers; registers from %.3f to %.3f ns (spread %.3f), %d outside the window" \
        $rounds [llength $resized] [llength $downsized] [llength $added] $low $high [expr {$high - $low}] $outside]
    return [list $added $resized [expr {$high - $low}] $ceiling]
}

# clk_cfg's leaves sized for their loads on the routed layout, before the
# first balance. Given buffers of size 2 and up (flow/config.mk), the tree
# builder made each of clk_cfg's ten leaves, which drive up to eight
# registers within about 90 um, a buf_16; each steps down a size while its
# output slew stays within tree_cfg_leaf_slew at the slow corner, on the
# extraction. Done after the clock tree stage, as it is, it leaves that
# stage and its repairs as they were; done within the stage, it changed the
# timing the repairs saw and so the logic they rebuilt, and the layout's
# own equivalence proof (make equivalence) no longer ended within its
# budget (runs/034_clock_top.rst). Making the upper cells of
# flow/clock/clock_top.tcl buf_8 here as well moved the regions apart (0.17
# ns). Returns the cells resized, as {name old new}.
set ::tree_cfg_leaf_slew 0.10

# A cell's master swapped, also where it is dont_touch (the upper cells of
# flow/clock/clock_top.tcl), which it stays
proc tree_swap {inst master} {
    set keep [$inst isDoNotTouch]
    if {$keep} {
        $inst setDoNotTouch 0
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$keep} {
        $inst setDoNotTouch 1
    }
}

proc tree_output_slew {inst} {
    set output [$inst getFirstOutput]
    return [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] slew_max]
}

proc tree_cfg_leaves {} {
    set leaves {}
    set nets [list [[ord::get_db_block] findNet clk_cfg]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            set drives_register 0
            foreach load [[$output getNet] getITerms] {
                if {[string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                    set drives_register 1
                }
            }
            if {$drives_register && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend leaves $inst
            } else {
                lappend nets [$output getNet]
            }
        }
    }
    return $leaves
}

proc tree_clock_cells_downsize {} {
    set db [ord::get_db]
    set resized {}
    foreach leaf [tree_cfg_leaves] {
        if {[$leaf isDoNotTouch]} {
            continue
        }
        set first [[$leaf getMaster] getName]
        regexp {^sg13g2_buf_(\d+)$} $first -> size
        set index [lsearch -exact $::tree_sizes $size]
        while {$index > 1} {
            set master [[$leaf getMaster] getName]
            incr index -1
            $leaf swapMaster [$db findMaster sg13g2_buf_[lindex $::tree_sizes $index]]
            if {[tree_output_slew $leaf] > $::tree_cfg_leaf_slew} {
                $leaf swapMaster [$db findMaster $master]
                break
            }
        }
        if {[[$leaf getMaster] getName] ne $first} {
            lappend resized [list [$leaf getName] $first [[$leaf getMaster] getName]]
        }
    }
    puts [format "balance_tree: clk_cfg's leaves %d resized (output slew within %.2f ns)" \
        [llength $resized] $::tree_cfg_leaf_slew]
    return $resized
}
