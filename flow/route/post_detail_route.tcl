# Clock tree balance and setup ECO on the routed design
#
# First clk_core's tree is balanced on the extraction below by resizing its
# own buffers (flow/clock/balance_tree.tcl): the tree builder's balance
# comes apart by 0.2 ns or more once the SRAM clocks hang on the tree and
# the wires are routed.
#
# The flow's repairs time the design on estimated wires; on the routed
# layout a few paths come out slower than that. Here the routed wires are
# extracted with the kit's extraction rules (flow/route/kit_extraction.tcl), and
# where the slow corner's worst setup slack lies under SETUP_TARGET the
# cells of the paths under it are sized up, by repair_timing with that
# margin and sizing and pin swaps only, so that no buffer joins. The
# resized cells are placed legally again, the fill and decap cells are put
# back, and only the nets of cells that changed or moved are routed again.
#
# setup_target is the setup slack that the specification asks for at the
# slow corner in the 140 MHz grade, at whose clock the layout is closed,
# +0.05 ns, plus 0.15 ns: on the routed base of release 1.3's first layout
# this extraction gave the worst path 0.717 ns where sign-off gave it
# 0.584 ns, 0.133 ns less. (Release 1.3, closed at 8.333 ns, aimed at
# +0.60 + 0.15 ns; the 120 MHz grade's +0.60 ns follows from +0.05 ns at
# 7.142 ns, since its period is 1.191 ns longer.)

set setup_target 0.20

# Hold target at the fast corner: sign-off asks +0.05 ns; this extraction
# read hold within 5 ps of sign-off's on the 7.142 ns trials
set hold_target 0.06

# Window of the clock tree's balance on the extraction (the target at the
# registers is 0.15 ns, by make clock_report)
set routed_skew_goal 0.08
set eco_rounds_max 4
source flow/route/kit_extraction.tcl
set rules [kit_extraction_rules]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

proc eco_extract {rules spef} {
    kit_extract $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc eco_slack {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

set block [ord::get_db_block]
eco_extract $rules $spef
lassign [eco_slack] setup_before hold_before
puts [format "post_detail_route: extracted setup %.3f ns (slow), hold %.3f ns (fast); target %.2f ns" \
    $setup_before $hold_before $setup_target]

# The clock tree is balanced on the extraction: its own buffers resized,
# so that the extracted wires stay valid while sizes are tried, and delay
# buffers ahead of branches that no size brings into the window
# (flow/clock/balance_tree.tcl). The chosen sizes and buffers are taken
# back and put in again once the incremental route has started, so that
# the router sees them as edits.
source flow/clock/balance_tree.tcl
proc tree_sizes {} {
    # clock cells sized for their loads in the first round, before its balance
    set downsized {}
    if {$::tree_ceiling eq ""} {
        set downsized [tree_clock_cells_downsize]
    }
    lassign [tree_balance $::routed_skew_goal 0.005 $::tree_ceiling] added resized spread ::tree_ceiling
    set resized [concat $downsized $resized]
    # the delay buffers out, then back to the sizes before, last change
    # first (a buffer may change twice)
    foreach entry $added {
        lassign $entry name kind master buffer
        tree_delay_take $name $buffer
    }
    foreach entry [lreverse $resized] {
        lassign $entry name old_master new_master
        tree_swap [[ord::get_db_block] findInst $name] $old_master
    }
    return [concat $resized [lmap entry $added {lrange $entry 0 2}]]
}

# Detailed route of the edits. Violations that it leaves are routed again
# with their nets: the wires of every net of the violation report, and of
# every signal net of a cell it names, are taken out and routed anew, up
# to eco_drc_tries times. In the derivative's layout of commit 83af8c1 the
# last round's route left one Metal1 spacing violation between a net and a
# held-set flop's pin (sign-off's routing check failed on it), where the
# other rounds had left none. From the second try on, the cells that the
# report names also move along their row, by eco_drc_step_sites sites a
# try, left on even tries and right on odd ones, and are placed legally
# again, since the router's cure for a pin hemmed in by supply wires is
# room at that pin: in the derivative's layout of commit 5d090ee such a
# violation at a held-set flop stood through three tries of routing alone.
set eco_drc_tries 3
set eco_drc_step_sites 2
proc eco_drc_sources {report} {
    set nets {}
    set cells {}
    set count 0
    set handle [open $report r]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                    lappend cells $name
                    set inst [[ord::get_db_block] findInst $name]
                    if {$inst eq "NULL"} {
                        error "post_detail_route: the violation report names the cell $name, which the layout lacks"
                    }
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                            lappend nets [$net getName]
                        }
                    }
                }
            }
        }
    }
    close $handle
    return [list $count [lsort -unique $nets] [lsort -unique $cells]]
}

# Move the named cells along their rows and place legally again; returns
# the signal nets of every cell that moved
proc eco_drc_move {cells try} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set step [expr {$site_width * $::eco_drc_step_sites * ($try - 1) * ($try % 2 ? 1 : -1)}]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
    }
    remove_fillers
    foreach name $cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $step}] $y
        puts [format "post_detail_route: %s moves by %.2f um along its row" $name [expr {$step / double($dbu)}]]
    }
    detailed_placement
    check_placement -verbose
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    set nets {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend nets [$net getName]
            }
        }
    }
    puts "post_detail_route: $moved cells moved"
    return [lsort -unique $nets]
}

proc eco_detailed_route {} {
    set report $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
    set try 0
    while 1 {
        detailed_route -or_seed $::env(OR_SEED) -droute_end_iter 64 -verbose 1 -output_drc $report
        if {![design_is_routed]} {
            error "post_detail_route: nets are left unrouted after the ECO"
        }
        lassign [eco_drc_sources $report] count names cells
        if {$count == 0} {
            return
        }
        if {$try >= $::eco_drc_tries} {
            error "post_detail_route: $count routing violations are left after $try tries ($report)"
        }
        incr try
        set block [ord::get_db_block]
        global_route -start_incremental
        if {$try >= 2 && [llength $cells]} {
            set names [lsort -unique [concat $names [eco_drc_move $cells $try]]]
        }
        puts "post_detail_route: $count routing violations left; try $try routes again the nets: $names"
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "post_detail_route: the violation report names the net $name, which the layout lacks"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
    }
}

# One round of edits on the routed layout: the tree's sizes, setup sizing
# where asked, hold repair where the fast corner's slack is under
# hold_target; the changed or moved cells placed legally again and only
# their nets routed again; then a new extraction
proc eco_round {sizes repair_setup} {
    set block [ord::get_db_block]
    # cell placement and masters before the edit
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    remove_fillers
    foreach entry $sizes {
        lassign $entry name old_master new_master
        if {$old_master eq "insert"} {
            tree_delay_put $name $new_master
        } else {
            tree_swap [$block findInst $name] $new_master
        }
    }
    if {$repair_setup} {
        repair_timing -setup -setup_margin $::setup_target -sequence "sizeup,swap" -verbose
    }
    set hold_now [worst_slack -min -corner fast]
    puts [format "post_detail_route: hold %.3f ns (fast) before routing the edits; target %.2f ns" $hold_now $::hold_target]
    if {$hold_now < $::hold_target} {
        repair_timing -hold -hold_margin $::hold_target -verbose
    }
    detailed_placement
    check_placement -verbose

    # nets of the cells that changed or moved
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched $net 1
            }
        }
    }
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "post_detail_route: $changed cells resized, moved or added, [dict size $touched] nets routed again"

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    global_route -end_incremental
    eco_detailed_route

    eco_extract $::rules $::spef
    lassign [eco_slack] setup_after hold_after
    puts [format "post_detail_route: after the round setup %.3f ns (slow), hold %.3f ns (fast)" $setup_after $hold_after]
    return [list $setup_after $hold_after]
}

# Rounds of edits: routing the resized tree's nets moves its clocks again,
# so each round balances the tree anew on the last extraction, into the
# window that the first round set (a window that followed the latest
# registers up would draw the tree later round by round); a round also
# sizes for setup and repairs hold where these are under their targets.
# The rounds end when nothing is left to do, or after eco_rounds_max.
set ::setup_target $setup_target
set ::hold_target $hold_target
set ::routed_skew_goal $routed_skew_goal
set ::rules $rules
set ::spef $spef
set ::eco_drc_tries $eco_drc_tries
set ::tree_ceiling ""
set setup_now $setup_before
set hold_now $hold_before
set round 0
while {$round < $eco_rounds_max} {
    set sizes [tree_sizes]
    if {![llength $sizes] && $setup_now >= $setup_target && $hold_now >= $hold_target} {
        break
    }
    incr round
    lassign [eco_round $sizes [expr {$setup_now < $setup_target}]] setup_now hold_now
}
puts [format "post_detail_route: %d rounds; setup %.3f ns (slow), hold %.3f ns (fast)" $round $setup_now $hold_now]
