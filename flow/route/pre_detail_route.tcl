# Decap in every gap of four sites or more, fill cells in the narrower
# ones. Both go in before detailed routing, so that the router sees the
# decap cells' Metal1 and keeps its wires clear of it.
filler_placement $::env(FILL_CELLS)
check_placement
