# Held-set selects among their registers, after global placement
#
# Each read-data bit position of a bank pair loads four held-set registers
# for each lane, one for each bank of the channel and each slot, and a kit
# 4-to-1 multiplexer (rtl/sdu_held_select.sv) selects among them by the
# lane's bank and slot. Global placement put a pair's selects together at
# the channel mouth, drawn there by their common select nets and their
# loads, so that every register's wire ran along the channel
# (runs/029_power_recovery.rst). Each select goes to the centroid of its
# four registers instead, in the channel between the two banks' pins, so
# that one wire a bit position leaves for the mouth. Detailed placement
# legalizes them.

set block [ord::get_db_block]

# The register that drives an input pin, through buffers that synthesis
# put between them
proc held_select_driver {inst pin} {
    while {1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set inst $driver
        set pin A
    }
}

set moved 0
foreach inst [$block getInsts] {
    if {![string match {u_bankrd_*u_select.u_cell} [string map {\\ {}} [$inst getName]]]} {
        continue
    }
    set registers {}
    foreach pin {A0 A1 A2 A3} {
        set driver [held_select_driver $inst $pin]
        if {$driver eq "NULL" || ![string match {*.g_set*.value*} [string map {\\ {}} [$driver getName]]]} {
            error "held_selects: [$inst getName] $pin is not driven by a held-set register"
        }
        lappend registers $driver
    }
    set x 0
    set y 0
    foreach register $registers {
        set box [$register getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [$box yMin]
    }
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x / 4 - $width / 2}] [expr {$y / 4}]
    $inst setPlacementStatus PLACED
    incr moved
}
if {$moved == 0} {
    error "held_selects: no held-set select found"
}
puts "held_selects: $moved held-set selects placed at the centroids of their registers"
