# Cells that the layout adds beyond the synthesized netlist, by kind, by
# cause and by the signal that each serves
#
# Environment: DESIGN_FILE (.odb); REPORT_FILE (optional) takes the table
# of signals. A buffer or inverter that the flow added is followed back,
# through other added buffers and inverters, to the driver that synthesis
# made (a register, a gate or a port); the cell counts against that
# signal. Registers name their signal (bit index and cell suffix dropped);
# a gate's signal is named after the loads it reaches, by register or SRAM
# pin. Ties count against the pins they drive. The kind comes from the
# name that the repair step gave the cell: rebuffer (timing-driven global
# placement, which buffers every net anew), slew_cap_fanout (repair of
# electrical limits), setup, rebuilt_logic, hold, port (port buffers),
# distribution (the planned trees of flow/floorplan/distribution.tcl).
read_db $::env(DESIGN_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Kind of a cell, from its master and the name the flow gave it
proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        return spare
    }
    if {[regexp {^sg13g2_(decap|fill)} $master]} {
        return fill
    }
    if {[regexp {^sg13g2_tie} $master]} {
        return tie
    }
    if {[regexp {^sg13g2_antennanp} $master]} {
        return antenna
    }
    if {[regexp {^(clkbuf|clkload|sram_clock|clk_cfg_balance)} $name]} {
        return clock
    }
    if {[string match dist_* $name]} {
        return distribution
    }
    if {[regexp {^hold[0-9]} $name] || [regexp {^sg13g2_dlygate} $master]} {
        return hold
    }
    if {[regexp {^(load_slew|max_cap|fanout|wire|max_length)[0-9]} $name]} {
        return slew_cap_fanout
    }
    if {[regexp {^rebuffer[0-9]} $name]} {
        return rebuffer
    }
    if {[regexp {^(split|clone)[0-9]} $name]} {
        return setup
    }
    if {[regexp {^remap[0-9]} $name]} {
        return rebuilt_logic
    }
    if {[regexp {^(input|output|scan_in|scan_out|port_buffer)[0-9_]} $name]} {
        return port
    }
    return netlist
}

proc is_buffer_or_inverter {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc area_um2 {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

set kind_of [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set kind_of $inst [cell_kind $inst]
    }
}

proc added {inst} {
    if {![dict exists $::kind_of $inst]} {
        return 0
    }
    set kind [dict get $::kind_of $inst]
    return [expr {$kind ni {netlist spare fill tie antenna} && [is_buffer_or_inverter $inst]}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Net of the signal's source: back through added buffers and inverters
proc source_net {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![added [$driver getInst]]} {
            return $net
        }
        set previous [input_net [$driver getInst]]
        if {$previous eq "NULL"} {
            return $net
        }
        set net $previous
    }
}

# Loads of a signal past added buffers and inverters
proc final_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[added $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

proc plain {name} {
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {\$.*$} $name {} name
    return $name
}

proc load_label {load} {
    if {[string match *dbBTerm* $load]} {
        return "port [plain [$load getName]]"
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        regsub {\[[0-9]+\]$} $pin {} pin
        regsub {u_bankrd_[0-9]+\.u_sram_[0-9]+} [$inst getName] {bank} where
        return "[plain $where]/$pin"
    }
    if {[string match {*$*} [$inst getName]]} {
        return "[plain [$inst getName]]/$pin"
    }
    return "gates"
}

# Signal label: the register or port that drives it, else its loads
proc signal_label {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return "port [plain [[lindex $bterms 0] getName]]"
        }
        return "undriven"
    }
    set inst [$driver getInst]
    if {[string match {*$*} [$inst getName]]} {
        return [plain [$inst getName]]
    }
    set labels [dict create]
    foreach load [final_loads $net] {
        dict incr labels [load_label $load]
    }
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $labels]
    set label "gates to [lindex $ranked 0]"
    if {[dict size $labels] > 1} {
        append label " +[expr {[dict size $labels] - 1}]"
    }
    return $label
}

# Module of a register, port or SRAM pin label
proc module_of {label} {
    if {[regexp {^port } $label]} {
        return port
    }
    if {[regexp {^(u_[a-z]+)} $label -> module]} {
        return $module
    }
    if {[regexp {^bank} $label]} {
        return u_bankrd
    }
    return other
}

# Registers, ports and SRAM pins reached from a net through at most
# twelve gates (datapath cones are deep), by label
proc reached {net} {
    set found [dict create]
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $frontier] && [dict size $found] == 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach load [final_loads $net] {
                set label [load_label $load]
                if {$label ne "gates"} {
                    dict incr found $label
                    continue
                }
                set inst [$load getInst]
                if {[dict exists $seen $inst]} {
                    continue
                }
                dict set seen $inst 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Cause of the cells on a signal
set sram_inputs {A_DIN A_BM A_ADDR A_WEN A_MEN A_REN}
proc signal_cause {net} {
    set driver [driver_of $net]
    set bterms [$net getBTerms]
    if {$driver eq "NULL" && [llength $bterms] && [[lindex $bterms 0] getName] eq "scan_en"} {
        return "scan enable tree"
    }
    set loads [final_loads $net]
    set resets 0
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            return "ports"
        }
        set pin [[$load getMTerm] getName]
        if {[[[$load getInst] getMaster] isBlock]} {
            regsub {\[[0-9]+\]$} $pin {} pin
            if {$pin in $::sram_inputs} {
                return "memory port to the SRAMs"
            }
        }
        if {$pin eq "RESET_B"} {
            incr resets
        }
    }
    if {$resets > [llength $loads] / 2} {
        return "reset tree"
    }
    if {$driver eq "NULL"} {
        return "ports"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {capture} [$inst getName]]} {
        return "SRAM read data"
    }
    set modules [dict create]
    if {[string match {*$*} [$inst getName]]} {
        dict incr modules [module_of [plain [$inst getName]]] [llength $loads]
    }
    dict for {label count} [reached $net] {
        dict incr modules [module_of $label] $count
    }
    set lane [expr {([dict exists $modules u_lane] ? [dict get $modules u_lane] : 0) \
        + ([dict exists $modules u_solver] ? [dict get $modules u_solver] : 0)}]
    set all [tcl::mathop::+ 0 {*}[dict values $modules]]
    if {$all > 0 && $lane * 2 > $all} {
        return "lane and solver"
    }
    if {$all == 0} {
        return "other logic"
    }
    dict unset modules u_lane
    dict unset modules u_solver
    return "logic of [lindex [lsort -stride 2 -index 1 -integer -decreasing $modules] 0]"
}

proc tie_cause {loads} {
    set load [lindex $loads 0]
    if {[llength $loads] && ![string match *dbBTerm* $load] && [[[$load getInst] getMaster] isBlock]} {
        return "SRAM test and delay pins"
    }
    return "register reset and data pins"
}

# tools/repair_buffers.tcl sources this file for the procedures above
# and stops here
if {[info exists ::inserted_cells_procedures_only] && $::inserted_cells_procedures_only} {
    return
}

# Added cells by kind, by cause and by signal
set kinds {rebuffer slew_cap_fanout setup rebuilt_logic hold port clock distribution tie antenna spare}
set count [dict create]
set area [dict create]
set cause_count [dict create]
set cause_area [dict create]
set group_count [dict create]
set group_area [dict create]
array set label_of {}
array set cause_of {}
proc add_to {table key value} {
    upvar $table t
    dict set t $key [expr {([dict exists $t $key] ? [dict get $t $key] : 0) + $value}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set kind [dict get $kind_of $inst]
    if {$kind in {netlist fill}} {
        continue
    }
    set um2 [area_um2 $inst]
    add_to count $kind 1
    add_to area $kind $um2
    if {$kind eq "clock"} {
        set label "clock tree"
        set cause "clock trees"
    } elseif {$kind eq "distribution"} {
        set label "distribution trees"
        set cause "distribution trees"
    } elseif {$kind eq "spare"} {
        set label "spare clusters"
        set cause "spare clusters"
    } elseif {$kind eq "tie"} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set loads [final_loads [$output getNet]]
        set label "ties to [load_label [lindex $loads 0]]"
        if {[llength $loads] != 1} {
            append label " ([llength $loads] loads)"
        }
        set cause [tie_cause $loads]
    } elseif {[added $inst]} {
        set net [source_net [input_net $inst]]
        if {![info exists label_of($net)]} {
            set label_of($net) [signal_label $net]
            set cause_of($net) [signal_cause $net]
        }
        set label $label_of($net)
        set cause $cause_of($net)
    } else {
        set label "[[$inst getMaster] getName]"
        set cause [expr {$kind eq "antenna" ? "antenna repair" : "setup repair"}]
    }
    add_to cause_count [list $cause $kind] 1
    add_to cause_area [list $cause $kind] $um2
    add_to group_count [list $kind $cause $label] 1
    add_to group_area [list $kind $cause $label] $um2
}

# Netlist cells, for the shares
set total_area 0.0
set total_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict get $kind_of $inst] eq "fill"} {
        continue
    }
    set total_area [expr {$total_area + [area_um2 $inst]}]
    incr total_count
}
puts [format "inserted_cells: %d cells, %.0f um2 (fill and decap out)" $total_count $total_area]
foreach kind $kinds {
    set cells [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    set um2 [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    puts [format "inserted_cells: kind  %-16s %6d cells %9.0f um2 %5.2f%%" $kind $cells $um2 [expr {100 * $um2 / $total_area}]]
}
set causes [lsort -unique [lmap key [dict keys $cause_count] {lindex $key 0}]]
foreach cause $causes {
    set cells 0
    set um2 0.0
    set parts {}
    foreach kind $kinds {
        set key [list $cause $kind]
        if {[dict exists $cause_count $key]} {
            incr cells [dict get $cause_count $key]
            set um2 [expr {$um2 + [dict get $cause_area $key]}]
            lappend parts "$kind [dict get $cause_count $key]"
        }
    }
    puts [format "inserted_cells: cause %-28s %6d cells %9.0f um2 %5.2f%%  (%s)" $cause $cells $um2 \
        [expr {100 * $um2 / $total_area}] [join $parts ", "]]
}

set rows [lsort -stride 2 -index 1 -integer -decreasing $group_count]
set report [expr {[info exists ::env(REPORT_FILE)] ? [open $::env(REPORT_FILE) w] : "stdout"}]
puts $report "# kind | cause | cells | um2 | signal"
foreach {key cells} $rows {
    lassign $key kind cause label
    puts $report [format "%-16s | %-28s | %6d | %9.0f | %s" $kind $cause $cells [dict get $group_area $key] $label]
}
if {$report ne "stdout"} {
    close $report
}
