# Stepping B of the derivative: a metal-only change of the derivative's base
# layout, against stepping B's RTL. designs/habu_sdu_1k_b.json takes the
# shared RTL and the bench from build/stepping_b/src, the copy of rtl/ and tb/
# with eco/stepping_b.patch applied (make stepping-b-sources), and the
# derivative's own files from rtl/habu_sdu_1k/, which the patch does not touch.
# files.synth is the derivative's stepping-B synthesis (make synth-b), built
# like the derivative's base synthesis.
[files]
synth = "build/habu_sdu_1k/synth_b/habu_sdu.v"
def = "build/habu_sdu_1k/flow/results/ihp-sg13g2/habu_sdu/stepping_b/6_final.def"
gds = "build/habu_sdu_1k/flow/results/ihp-sg13g2/habu_sdu/stepping_b/6_final.gds"

# The change uses spare cells and wires only: every cell of the derivative's
# base keeps its master and place, and the clock tree, pins and outline stay.
# Netlist and logic are left out, since the change rewires them.
[frozen]
start = "build/habu_sdu_1k/flow/results/ihp-sg13g2/habu_sdu/base/6_final.def"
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
