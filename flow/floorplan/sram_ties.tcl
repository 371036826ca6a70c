# SRAM test data pins: one tie cell for up to eight neighbouring pins
#
# The SRAM wrappers hold the built-in self-test pins (A_BIST_*) at 0 and
# A_DLY at 1. The flow's tie repair gives every tied load a tie cell of
# its own, and the placement repair splits any tie net into an SRAM pin
# again, to keep switching neighbours from flipping the pin. That made
# 1,222 tie cells at the nine SRAMs of release 1.0 (1.2% of the cell
# area). The test data, mask and address pins (A_BIST_DIN, A_BIST_BM,
# A_BIST_ADDR) are read only while A_BIST_EN is 1, and A_BIST_EN keeps a
# tie cell of its own, so a glitch on them changes nothing. Their ties are
# merged here: neighbouring pins share a tie cell, at most 8 of them (the
# kit's fanout limit) within 40 um along the edge, and the shared net is
# held (dont_touch) so that the repair leaves it whole. The enables, the
# test clock and A_DLY keep one tie cell each; flop reset ties are left to
# the placement repair, which shares them among neighbouring flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set share_fanout 8
set share_span [expr {40 * $dbu}]
set shared_pins {A_BIST_DIN A_BIST_BM A_BIST_ADDR}

proc tie_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName]]} {
        return NULL
    }
    return $driver
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set before 0
set after 0
foreach sram $srams {
    # tied input pins of this SRAM by polarity, with their place along the edge
    array unset tied
    foreach iterm [$sram getITerms] {
        regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} bus
        if {![$iterm isInputSignal] || $bus ni $shared_pins} {
            continue
        }
        set tie [tie_driver $iterm]
        if {$tie eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        lappend tied([[$tie getMaster] getName]) [list [$box xCenter] $iterm $tie]
    }
    foreach master [array names tied] {
        set pins [lsort -integer -index 0 $tied($master)]
        set ties [lsort -unique [lmap entry $pins {lindex $entry 2}]]
        incr before [llength $ties]
        set group {}
        set groups {}
        foreach entry $pins {
            if {[llength $group] == $share_fanout
                || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $share_span)} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        if {[llength $group]} {
            lappend groups $group
        }
        # the first pin's tie serves the group; the others' ties go when they
        # have no load left
        foreach group $groups {
            set keeper [lindex $group 0 2]
            set shared [[lindex $group 0 1] getNet]
            foreach entry [lrange $group 1 end] {
                lassign $entry x iterm tie
                if {$tie eq $keeper} {
                    continue
                }
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $shared
                set loads 0
                foreach other [$old getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                }
            }
            $shared setDoNotTouch 1
        }
        incr after [llength $groups]
    }
}
puts "sram_ties: $before tie cells at the SRAM test data pins merged into $after"
