# Stepping B: a metal-only change of the base layout (make eco), against
# stepping B's RTL synthesized by make synth-b. designs/habu_sdu_b.json names
# that RTL and bench in build/stepping_b/src, the copy of rtl/ and tb/ with
# eco/stepping_b.patch applied (make stepping-b-sources)

# files.synth is stepping B's synthesis (make synth-b), built with the base's
# operator choices and border times, so that its Jacobian module
# (rtl/sdu_jacobian.sv) has the base's gates, as the ECO of the base layout
# keeps them; make synth-b-equivalence proves it equal to stepping B's RTL
[files]
synth = "build/synth_b/habu_sdu.v"
def = "build/flow/results/ihp-sg13g2/habu_sdu/stepping_b/6_final.def"
gds = "build/flow/results/ihp-sg13g2/habu_sdu/stepping_b/6_final.gds"

# The change uses spare cells and wires only: every cell of the base keeps
# its master and place, and the clock tree, pins and outline stay. Netlist
# and logic are left out, since the change rewires them.
[frozen]
start = "build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]

# No cell is added, moved or resized (the specification's stepping B)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
