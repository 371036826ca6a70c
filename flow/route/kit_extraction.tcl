# Extraction of a routed layout with the kit's rules: the OpenRCX rules of
# the kit's LibreLane set-up, with the cut resistances of the technology
# LEF, which the database holds at a tenth of their value. Used by the
# post-route stage (flow/route/post_detail_route.tcl) and by the clock
# report (scripts/clock_report.tcl). On a 7.142 ns trial its clock arrivals
# at the registers agreed with sign-off's extraction to 6 ps (standard
# deviation; at most 0.03 ns) once their means were aligned.

proc kit_extraction_rules {} {
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    if {![file exists $rules]} {
        error "kit_extraction: extraction rules $rules not found"
    }
    return $rules
}

proc kit_cut_resistances {lef} {
    set file [open $lef]
    set layer ""
    set cut 0
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr count
        }
    }
    close $file
    if {!$count} {
        error "kit_extraction: no cut resistance in $lef"
    }
}

# Extracts the routed layout into a SPEF file
proc kit_extract {lef spef} {
    kit_cut_resistances $lef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [kit_extraction_rules]
    write_spef $spef
}
