# Sign-off of the flat level habu_sdu. Variant a is the base stepping, variant b the
# metal-only stepping B built by the ECO from a's routed database.
include = ["signoff/habu_sdu.limits.toml", "signoff/habu_sdu_$variant.toml"]
name = "habu_sdu-$variant"
design = "designs/habu_sdu_$variant.json"
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
variant = "a"

[files]
synth = "build/$variant/synth/habu_sdu.v"
def = "build/$variant/final/habu_sdu.def"
gds = "build/$variant/final/habu_sdu.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/habu_sdu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/habu_sdu_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; each clock has its own two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
