# Clock tree figures at one corner: insertion delay and skew over every sink
# of each clock (register and SRAM clock pins), the SRAM clocks against
# their capture registers, and the slew at every pin of the tree.
#
# Environment: DESIGN_FILE (.odb or DEF), CORNER (slow, fast or typ),
# optional SPEF_FILE, REPORT_FILE and SLEW_LIMIT_PS (default 150, the
# project's limit on every pin of the clock trees, held at the slow corner,
# where timing is signed off; releases up to 1.5's first layouts held it at
# the typical corner). Without a SPEF the wires are extracted when the
# design is routed, else estimated from a global route (GLOBAL_ROUTE set)
# or from the placement. Only the functional mode is read: the tree is the
# same in shift. The script fails when a clock pin's slew is over the limit
# at the slow corner, or when a pin exceeds its Liberty max_transition.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams $::env(SRAM_MASTERS)
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 150} / 1000.0]

# Design and libraries, one corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
set design_file $::env(DESIGN_FILE)
if {[string match *.def $design_file]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $sram_dir/lef/$sram.lef
    }
    read_def $design_file
} else {
    read_db $design_file
}

set ::clock_tree_built 1
read_sdc constraints/habu_sdu_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(SPEF_FILE)]} {
    read_spef $::env(SPEF_FILE)
    set parasitics "SPEF $::env(SPEF_FILE)"
} elseif {$routed} {
    # The timer takes the extracted wires only from a SPEF. The kit's rules,
    # as the post-route stage extracts: its arrivals agree with sign-off's,
    # where the platform's rcx_patterns.rules, used before release 1.4, read
    # the spread at the registers up to 0.09 ns away from sign-off's on
    # 7.142 ns trials, either way (runs/025_release_1_4_layout.rst)
    source flow/route/kit_extraction.tcl
    set spef_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].spef]
    kit_extract $platform/lef/sg13g2_tech.lef $spef_file
    read_spef $spef_file
    file delete $spef_file
    set parasitics "extracted with the kit's rules"
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    global_route
    estimate_parasitics -global_routing
    set parasitics "estimated from a global route"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set report [open [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "/dev/stdout"}] w]
puts $report "Clock tree of $design_file at the $corner corner, wires $parasitics"

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rise_arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc pin_slew {iterm} {
    return [get_property [get_pins [pin_name $iterm]] slew_max]
}

proc is_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [string match sg13g2_*df* [$master getName]]
}

# Capture registers of an SRAM: the flops whose D comes from A_DOUT, also
# through buffers, inverters and delay cells that repair put on the read
# wires
proc capture_clock_pins {sram} {
    set pins {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[$load isOutputSignal] || $inst eq $sram} {
                continue
            }
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$load getMTerm] getName] eq "D"} {
                lappend pins [$inst findITerm CLK]
            }
        }
    }
    return $pins
}

# Tree walk from each clock port: every net, every pin on it, and the sinks.
# Buffers, inverters and clock gates pass the clock on from their output.
set failures {}
set ::tree_pin_clock [dict create]
foreach clock_port {clk_core clk_cfg} {
    set sinks {}
    set tree_pins {}
    set cells 0
    set nets [list [$block findNet $clock_port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            lappend tree_pins $iterm
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_sink $inst]} {
                lappend sinks $iterm
                continue
            }
            incr cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tree_pins $output
                    lappend nets [$output getNet]
                }
            }
        }
    }

    # Insertion delay and skew over all sinks
    set arrivals {}
    set sram_sinks {}
    foreach sink $sinks {
        lappend arrivals [rise_arrival $sink]
        if {[[[$sink getInst] getMaster] isBlock]} {
            lappend sram_sinks $sink
        }
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    puts $report [format "%s: %d sinks (%d SRAM), %d tree cells; insertion delay min %.3f mean %.3f max %.3f ns; skew %.3f ns" \
        $clock_port [llength $sinks] [llength $sram_sinks] $cells $first $mean $last [expr {$last - $first}]]

    # Registers alone, as the SDC's port budgets see them
    set register_arrivals {}
    foreach sink $sinks {
        if {![[[$sink getInst] getMaster] isBlock]} {
            lappend register_arrivals [rise_arrival $sink]
        }
    }
    set register_arrivals [lsort -real $register_arrivals]
    set total 0.0
    foreach arrival $register_arrivals {
        set total [expr {$total + $arrival}]
    }
    puts $report [format "%s: registers alone: min %.3f mean %.3f max %.3f ns; skew %.3f ns" $clock_port \
        [lindex $register_arrivals 0] [expr {$total / [llength $register_arrivals]}] [lindex $register_arrivals end] \
        [expr {[lindex $register_arrivals end] - [lindex $register_arrivals 0]}]]

    # SRAM clocks against their capture registers (D straight from A_DOUT)
    foreach sram_pin $sram_sinks {
        set sram [$sram_pin getInst]
        set capture {}
        foreach pin [capture_clock_pins $sram] {
            lappend capture [rise_arrival $pin]
        }
        set sram_arrival [rise_arrival $sram_pin]
        if {![llength $capture]} {
            lappend failures "[$sram getName] has no capture register on A_DOUT"
            continue
        }
        set total 0.0
        foreach arrival $capture {
            set total [expr {$total + $arrival}]
        }
        set capture_mean [expr {$total / [llength $capture]}]
        puts $report [format "%s: SRAM %s clock %.3f ns, %d capture registers mean %.3f ns (%.3f..%.3f): SRAM earlier by %.3f ns" \
            $clock_port [$sram getName] $sram_arrival [llength $capture] $capture_mean \
            [tcl::mathfunc::min {*}$capture] [tcl::mathfunc::max {*}$capture] [expr {$capture_mean - $sram_arrival}]]
    }

    # Slew at every pin of the tree
    set slews {}
    set over_limit 0
    foreach iterm $tree_pins {
        dict set ::tree_pin_clock [pin_name $iterm] $clock_port
        set slew [pin_slew $iterm]
        lappend slews [list $slew [pin_name $iterm]]
        if {$slew > $slew_limit} {
            incr over_limit
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    puts $report [format "%s: %d tree pins; slew max %.3f ns at %s; %d over %.3f ns" $clock_port \
        [llength $tree_pins] {*}[lindex $slews 0] $over_limit $slew_limit]
    foreach entry [lrange $slews 1 4] {
        puts $report [format "%s:   slew %.3f ns at %s" $clock_port {*}$entry]
    }
    if {$corner eq "slow" && $over_limit} {
        lappend failures "$clock_port has $over_limit clock pins over [expr {$slew_limit * 1000}] ps at the slow corner"
    }
}

# Liberty and SDC slew limits on the tree's pins
set violators_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid].txt]
report_check_types -max_slew -violators > $violators_file
set violators [open $violators_file]
set over_liberty 0
while {[gets $violators line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $::tree_pin_clock $name]} {
        incr over_liberty
        puts $report "slew limit exceeded: $line"
    }
}
close $violators
file delete $violators_file
puts $report "clock tree pins over their slew limit: $over_liberty"
if {$over_liberty} {
    lappend failures "$over_liberty clock tree pins exceed their slew limit"
}

foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    exit 1
}
