# Unit of every standard cell, by query
#
# Registers and the cells that the RTL places by hand keep their module's
# name (u_lane_0.*, u_solver.*, ...). Synthesis names its gates _N_, so a
# gate takes the unit of the cells it feeds, nearest first, by a vote of
# its loads; a gate that feeds no named cell (logic before an output port)
# takes the unit of its drivers. ::unit_of maps each instance name to its
# unit: lane, solver, input, output, regs, axil, bankrd, smp_pipe, reset,
# stepping or other.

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
