# Registers of stepping B's sign-off netlist whose fan-in cones are taken
# from the base synthesis (make synth-b-signoff, scripts/transplant_cones.py).
# Stepping B's RTL leaves their next state as it is in the base: the four
# stage-6 Jacobian multiplies of the lane read only the stage-5 registers.
# Stepping B's synthesis, built like the base's, builds some of these
# multiplies otherwise: two of them in release 1.5, where sign-off's equiv
# check left 54 of their bits undecided against the ECO of the base layout
# (runs/030_release_1_5_layout.rst), and all four on the netlist of commit
# e9b80b6, where the project's own proofs of stepping B ran out of their
# budget on the two not listed then. make synth-b-equivalence proves the
# netlist with these cones equal to stepping B's RTL.
u_lane_*.jac_top_w_s6[*]
u_lane_*.jac_top_i_s6[*]
u_lane_*.jac_bot_w_s6[*]
u_lane_*.jac_bot_i_s6[*]
