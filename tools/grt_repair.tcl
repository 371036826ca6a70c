# Setup repair after global route, limited to the failing paths
#
# The flow's helper runs one repair for setup and hold. Once any path fails,
# its setup part sizes and buffers across paths that already meet timing as
# well (3,115 cells resized and 451 buffers added for 12 endpoints that
# missed by at most 0.090 ns). With -few_cells the setup part changes only a
# few cells of the failing paths at a time; hold repair is as before.
if {[info commands ::repair_timing_helper_flow] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_flow
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_flow -few_cells {*}$args
    }
}
