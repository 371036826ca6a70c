# Unit of every standard cell, by query
#
# Registers and the cells that the RTL places by hand keep their module's
# name (u_lane_0.*, u_solver.*, ...). Synthesis names its gates _N_, so a
# gate takes the unit of the cells it feeds, nearest first, by a vote of
# its loads; a gate that feeds no named cell (logic before an output port)
# takes the unit of its drivers. ::unit_of maps each instance name to its
# unit: lane, solver, input, output, regs, axil, bankrd, smp_pipe, reset,
# stepping or other.
#
# Two selects sit in one module and feed the lane's registers, so the vote
# of their loads would name the lane: the bin selects of the coefficient
# registers, in the register block, and the weight selects of the held
# sets, in the bank pairs. Each is addressed by a bin index that the lane
# registers for it (u_lane_*.coef_bin) or that the bank pair registers
# from the lane's (u_bankrd_*.g_weight[*].bin, slot and pair_hit, since
# release 1.5). After the vote, a gate whose signal drivers are all
# registers of the register block or of the bank pairs, those index
# registers or such gates, and which both such a register and an index
# register reach, takes the unit of those registers, as in the RTL.

proc unit_of_name {name} {
    regsub -all {\\} $name {} name
    if {[regexp {^u_([a-z]+(?:_[a-z]+)*?)(?:_[0-9]+)?[.]} $name -> module]} {
        return $module
    }
    return ""
}

proc assign_units {} {
    set block [ord::get_db_block]
    array unset ::unit_of
    array set ::unit_of {}
    set frontier {}
    foreach inst [$block getInsts] {
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            set ::unit_of([$inst getName]) $unit
            lappend frontier $inst
        }
    }

    # back from named cells to the gates that feed them
    foreach direction {back forward} {
        while {[llength $frontier]} {
            array unset votes
            array set votes {}
            foreach inst $frontier {
                set unit $::unit_of([$inst getName])
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
                        continue
                    }
                    if {$direction eq "back" && [$iterm isInputSignal]} {
                        set pin [[$iterm getMTerm] getName]
                        if {$pin in {CLK SCD SCE RESET_B}} {
                            continue
                        }
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                lappend votes([[$other getInst] getName]) $unit
                            }
                        }
                    } elseif {$direction eq "forward" && [$iterm isOutputSignal]} {
                        foreach other [$net getITerms] {
                            if {[$other isInputSignal]} {
                                lappend votes([[$other getInst] getName]) $unit
                            }
                        }
                    }
                }
            }
            set frontier {}
            foreach name [array names votes] {
                if {[info exists ::unit_of($name)]} {
                    continue
                }
                set inst [$block findInst $name]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set count [dict create]
                foreach unit $votes($name) {
                    dict incr count $unit
                }
                set ::unit_of($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
                lappend frontier $inst
            }
        }
        # cells that feed no named cell: from their drivers
        foreach inst [$block getInsts] {
            if {[info exists ::unit_of([$inst getName])]} {
                lappend frontier $inst
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![info exists ::unit_of([$inst getName])]} {
            set ::unit_of([$inst getName]) other
        }
    }
    foreach unit {regs bankrd} {
        assign_select_unit $unit
    }
}

# Signal drivers of an instance's inputs, clock, scan and reset pins left
# out; PORT for a port
proc unit_drivers {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SCD SCE RESET_B}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend result [$other getInst]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend result PORT
        }
    }
    return $result
}

# Gates of the allowed set that a seed set reaches through such gates
proc allowed_reach {seed allowed} {
    set frontier [dict keys $seed]
    set reached [dict create]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set load [$other getInst]
                    if {[$other isInputSignal] && [dict exists $allowed $load] && ![dict exists $seed $load]
                        && ![dict exists $reached $load] && ![[$load getMaster] isSequential]} {
                        dict set reached $load 1
                        lappend next $load
                    }
                }
            }
        }
        set frontier $next
    }
    return $reached
}

# The select gates of a unit's registers, as described in the header
proc assign_select_unit {unit} {
    set block [ord::get_db_block]
    set sources [dict create]
    set index [dict create]
    set allowed [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] isSequential] && [unit_of_name $name] eq $unit} {
            dict set sources $inst 1
            dict set allowed $inst 1
        } elseif {[regexp {^u_lane_[0-9]+[.](coef_bin|weight_index)\[} $name]} {
            dict set allowed $inst 1
            dict set index $inst 1
        }
        if {[regexp {^u_bankrd_[0-9]+[.]g_weight\[[0-9]+\][.](bin|slot|pair_hit)\y} $name]} {
            dict set index $inst 1
        }
    }
    # gates whose drivers are all allowed, grown to a fixed point
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[dict exists $allowed $inst] || [$master isBlock] || [$master isSequential]
                || [unit_of_name [$inst getName]] ne ""} {
                continue
            }
            set drivers [unit_drivers $inst]
            if {![llength $drivers]} {
                continue
            }
            set all 1
            foreach driver $drivers {
                if {$driver eq "PORT" || ![dict exists $allowed $driver]} {
                    set all 0
                    break
                }
            }
            if {$all} {
                dict set allowed $inst 1
                set changed 1
            }
        }
    }
    # of those, the ones that both the unit's registers and the index
    # registers reach
    set reached_sources [allowed_reach $sources $allowed]
    set reached [dict create]
    dict for {inst value} [allowed_reach $index $allowed] {
        if {[dict exists $reached_sources $inst]} {
            dict set reached $inst 1
        }
    }
    foreach inst [dict keys $reached] {
        set ::unit_of([$inst getName]) $unit
    }
}

# Standard-cell area of each unit, in um2
proc unit_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        set unit $::unit_of([$inst getName])
        dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) + $area}]
    }
    return $areas
}
