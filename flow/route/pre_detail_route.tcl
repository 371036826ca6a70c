# Fill cells before detailed routing, so that the router sees them; no decap,
# whose Metal1 breaks M1.b
filler_placement $::env(FILL_CELLS)
check_placement
