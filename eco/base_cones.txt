# Registers of stepping B's sign-off netlist whose fan-in cones are taken
# from the base synthesis (make synth-b-signoff, scripts/transplant_cones.py).
# Stepping B's RTL leaves their next state as it is in the base: the stage-6
# Jacobian multiplies of the lane read only the stage-5 registers. Stepping
# B's synthesis, built like the base's, built 53 of its 56 operators as the
# base did and these multiplies otherwise, so that sign-off's equiv check
# left 54 of their bits undecided against the ECO of the base layout
# (runs/030_release_1_5_layout.rst). make synth-b-equivalence proves the
# netlist with these cones equal to stepping B's RTL.
u_lane_*.jac_top_w_s6[*]
u_lane_*.jac_bot_i_s6[*]
