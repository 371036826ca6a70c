# Base stepping of the derivative: the flow's own results
[files]
synth = "build/habu_sdu_1k/synth/habu_sdu.v"
def = "build/habu_sdu_1k/flow/results/ihp-sg13g2/habu_sdu/base/6_final.def"
gds = "build/habu_sdu_1k/flow/results/ihp-sg13g2/habu_sdu/base/6_final.gds"
