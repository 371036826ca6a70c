# clk_core's tree by level: for each level below the port, the tree cells
# (buffers, inverters, clock gates), their sizes, the longest net they
# drive, and the slow-corner arrival at their inputs; then every cell of
# the upper levels with its place and the box of the pins it drives; then
# the insertion delay and skew over the register clock pins.
#
# Environment: DESIGN_FILE (.odb), optional TOP_LEVELS (default 4) and
# REPORT_FILE. Wires are estimated from the placement, as the tree
# builder sees them. The script fails when the tree has no register below
# it or a tree cell has no output net.

set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $::env(SRAM_MASTERS) {
    read_liberty -corner slow $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(DESIGN_FILE)
set ::clock_tree_built 1
read_sdc constraints/habu_sdu_func.sdc
source $platform/setRC.tcl
set ::env(CORNERS) slow
source flow/layer_rc.tcl
estimate_parasitics -placement

set top_levels [expr {[info exists ::env(TOP_LEVELS)] ? $::env(TOP_LEVELS) : 4}]
set report [open [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "/dev/stdout"}] w]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} {
    return [format %.0f [expr {$value / $::dbu}]]
}

proc is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "clock_levels: tree cell [$inst getName] has no output net"
}

# Box of a net's load pins: x0 y0 x1 y1 in um
proc load_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {![llength $xs]} {
        return {0 0 0 0}
    }
    return [list [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
        [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::max {*}$ys]]]
}

# Walk from the port: level 1 holds the cells on the port's net
set level_cells [dict create]
set register_pins {}
set pending [list [list [$block findNet clk_core] 1]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend register_pins "[$inst getName]/CLK"
            }
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
            continue
        }
        dict lappend level_cells $level $inst
        lappend pending [list [output_net $inst] [expr {$level + 1}]]
    }
}
if {![llength $register_pins]} {
    error "clock_levels: no register clock pin below clk_core"
}

puts $report "clk_core's tree in $::env(DESIGN_FILE), slow corner, wires estimated from placement"
puts $report [format "%-5s %5s %-34s %9s %15s" level cells sizes "long net" "arrival (ns)"]
foreach level [lsort -integer [dict keys $level_cells]] {
    set sizes [dict create]
    set longest 0
    set arrivals {}
    foreach inst [dict get $level_cells $level] {
        regsub {^sg13g2_} [[$inst getMaster] getName] {} short
        dict incr sizes $short
        lassign [load_box [output_net $inst]] x0 y0 x1 y1
        set longest [expr {max($longest, $x1 - $x0 + $y1 - $y0)}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
    }
    set size_text {}
    foreach size [lsort [dict keys $sizes]] {
        lappend size_text "$size:[dict get $sizes $size]"
    }
    puts $report [format "%-5d %5d %-34s %6d um %6.3f-%6.3f" $level [llength [dict get $level_cells $level]] \
        [join $size_text " "] $longest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

puts $report "\nupper levels: cell, size, place (um), box of the pins it drives (um), loads"
foreach level [lsort -integer [dict keys $level_cells]] {
    if {$level > $top_levels} {
        break
    }
    foreach inst [dict get $level_cells $level] {
        set box [$inst getBBox]
        set net [output_net $inst]
        puts $report [format "  %d %-32s %-12s (%4d %4d) box %s loads %d" $level [$inst getName] \
            [regsub {^sg13g2_} [[$inst getMaster] getName] {}] [um [$box xCenter]] [um [$box yCenter]] \
            [load_box $net] [expr {[llength [$net getITerms]] - 1}]]
    }
}

set arrivals {}
foreach pin $register_pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts $report [format "\nregisters %d: insertion delay %.3f to %.3f ns, skew %.3f ns" \
    [llength $register_pins] $earliest $latest [expr {$latest - $earliest}]]
close $report
