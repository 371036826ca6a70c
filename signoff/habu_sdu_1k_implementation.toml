# The implementation's part of the four-bank derivative's configuration
# (habu_sdu_1k.toml): the base's (habu_sdu_implementation.toml) with the
# 1024x64 spectrum banks in place of the 512x64 ones.
related_clocks = [["clk_core", "clk_cfg"]]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; each clock has its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift, test_mode bypasses both reset synchronizers, so rst_n reaches every reset pin directly and, through the reset-open clock gates of the register block and AXI slave, their test enables; the tester holds rst_n high while it shifts and captures. The search finds these crossings since scan_en is no longer held at 1 in shift (release 1.1 had none there)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "standard AXI4-Lite ports: every register is a 32-bit word, so the byte offset is not read, and the block gives every access the same protection"

# Power is judged on the bench's traffic phase: from the first ray offered to
# the last result taken, figures that the workload run prints. The
# configuration load before it has the engine idle and would dilute the figure.
[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
