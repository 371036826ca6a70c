# Base stepping: the flow's own results
[files]
synth = "build/synth/habu_sdu.v"
def = "build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/habu_sdu/base/6_final.gds"
