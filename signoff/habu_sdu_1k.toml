# Sign-off of the four-bank derivative habu_sdu_1k (flat level habu_sdu) at the
# 120 MHz grade, its only grade. Variant a is the derivative's base stepping,
# variant b its metal-only stepping B built by the ECO from a's routed database.
# The IR sources of the derivative's power grid are not included yet: they are
# generated from its layout into habu_sdu_1k_power.toml, which joins the list then
include = ["signoff/habu_sdu_1k.limits.toml", "signoff/habu_sdu_1k_implementation.toml", "signoff/habu_sdu_1k_$variant.toml"]
name = "habu_sdu_1k-$variant"
design = "designs/habu_sdu_1k_$variant.json"

[vars]
variant = "a"

# Both modes read the grade's functional clk_core period (constraints/habu_sdu_period.tcl):
# the functional mode clocks at it, and both bound rst_n by it
[[mode]]
name = "func"
sdc = ["constraints/habu_sdu_func.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/habu_sdu_shift.sdc"]
vars = { CLK_CORE_PERIOD = "8.333" }
