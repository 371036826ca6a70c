# Netlist of a layout database for the scan flush, with an optional fault.
# Environment: ODB_FILE, NETLIST_FILE, and for a fault FAULT: cut or swap
# with FAULT_CHAIN and FAULT_POSITION, or gate_clock_inverted with
# FAULT_INSTANCE.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Scan flop whose SCD the net reaches, directly or through buffers that
# hold repair put on the shift path
proc next_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} {
                return [$iterm getInst]
            }
            if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return ""
}

# Chain members in shift order, traced from the scan input port
proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set flop [next_flop $net]
        if {$flop eq "" || $flop in $flops} {
            break
        }
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    return $flops
}

set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
if {$fault eq "gate_clock_inverted"} {
    # An inverter on the clock pin of one clock gate (FAULT_INSTANCE): its
    # registers then shift on the falling edge
    set name [expr {[info exists ::env(FAULT_INSTANCE)] ? $::env(FAULT_INSTANCE) : ""}]
    set gate [$block findInst $name]
    if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
        error "write_netlist: no clock gate named '$name'"
    }
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_clock_inverter]
    set inverted [odb::dbNet_create $block fault_clock_inverted]
    $clock_pin disconnect
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $inverted
    $clock_pin connect $inverted
    puts "write_netlist: fault: clock of $name inverted"
    set fault ""
}
if {$fault ne ""} {
    set chain [expr {[info exists ::env(FAULT_CHAIN)] ? $::env(FAULT_CHAIN) : 3}]
    set flops [chain_flops $block $chain]
    if {[llength $flops] < 3} {
        error "write_netlist: chain $chain traced to [llength $flops] flops only"
    }
    set position [expr {[info exists ::env(FAULT_POSITION)] ? $::env(FAULT_POSITION) : [llength $flops] / 2}]
    if {$position < 1 || $position >= [llength $flops] - 1} {
        error "write_netlist: position $position is not inside chain $chain"
    }
    set flop [lindex $flops $position]
    set following [lindex $flops [expr {$position + 1}]]

    switch -- $fault {
        cut {
            # The scan input of one flop is left open
            [$flop findITerm SCD] disconnect
            puts "write_netlist: fault: SCD of [$flop getName] (chain $chain, position $position) cut"
        }
        swap {
            # Two neighbours exchange their scan inputs
            set scd [$flop findITerm SCD]
            set scd_following [$following findITerm SCD]
            set net [$scd getNet]
            set net_following [$scd_following getNet]
            $scd disconnect
            $scd_following disconnect
            $scd connect $net_following
            $scd_following connect $net
            puts "write_netlist: fault: SCD of [$flop getName] and [$following getName] (chain $chain, positions $position and [expr {$position + 1}]) swapped"
        }
        default {
            error "write_netlist: unknown fault $fault (cut, swap or gate_clock_inverted)"
        }
    }
}

write_verilog $::env(NETLIST_FILE)
