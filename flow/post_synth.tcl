# Kit cells that the RTL places by hand (the stepping tie and its gate) keep
# their place in the netlist for the metal-only change. Synthesis names the
# cells it makes _N_ and its registers NAME$_TAG, so a kit cell under any
# other name comes from the RTL. Clock gates are left to the tree builder.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set leaf [lindex [split [$inst getName] ./] end]
    if {![string match sg13g2_* $master] || $master eq "sg13g2_slgcp_1"} {
        continue
    }
    if {[regexp {^_\d+_$} $leaf] || [string match {*$*} $leaf]} {
        continue
    }
    $inst setDoNotTouch 1
    puts "Held as placed by the RTL: [$inst getName] ($master)"
}
