# clk_cfg balanced to clk_core's mean arrival at the registers
#
# clk_cfg drives about a thirtieth of the registers, so its tree is far
# shallower than clk_core's. Data crosses between the two in sdu_axil and
# sdu_regs, timed as related clocks, so we delay the clk_cfg tree as a whole:
# buffers go in one by one between the clk_cfg port and the tree's root
# until the two mean arrivals (slow corner) are closest.

set balance_cell sg13g2_buf_2
set balance_cells_max 24

set block [ord::get_db_block]

proc register_clock_pins {clock_port} {
    set pins {}
    set nets [list [[ord::get_db_block] findNet $clock_port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

estimate_parasitics -placement
set core_pins [register_clock_pins clk_core]
set cfg_pins [register_clock_pins clk_cfg]
set core_mean [mean_arrival $core_pins]
set gap [expr {$core_mean - [mean_arrival $cfg_pins]}]
puts [format "balance_cfg: clk_core mean %.3f ns, clk_cfg %.3f ns behind" $core_mean $gap]

# The chain sits by the tree's root, the first load of the port net
set root [lindex [[$block findNet clk_cfg] getITerms] 0]
set root_box [[$root getInst] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]]

# A buffer goes in while the gap exceeds half of what the last one added
set added {}
set step 0.1
while {$gap > $step / 2 && [llength $added] < $balance_cells_max} {
    lappend added [insert_buffer -buffer_cell $balance_cell -net clk_cfg -location $location \
        -buffer_name clk_cfg_balance -net_name clk_cfg_balance]
    estimate_parasitics -placement
    set new_gap [expr {[mean_arrival $core_pins] - [mean_arrival $cfg_pins]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
}
foreach buffer $added {
    set_dont_touch $buffer
}
puts [format "balance_cfg: %d x %s; clk_cfg now %.3f ns behind clk_core" [llength $added] $balance_cell $gap]
