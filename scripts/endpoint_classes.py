#!/usr/bin/env python3
"""Failing setup endpoints by class, from scripts/endpoint_slack.tcl's TSV.

Usage: endpoint_classes.py ENDPOINTS.tsv

Each endpoint goes to the first class whose rule matches (CLASSES below).
For each class the table gives the worst slack, the count, the total
negative slack and, at the worst endpoint, the clock arrivals at the launch
and capture registers (late arrivals at the slow corner, ns) and their
difference: a capture clock that arrives before the launch clock costs the
path that difference. "tree" is the class's worst slack with that difference
taken out, where it is a cost, that is the slack with the two registers
clocked together. Exits 1 on a line that it cannot read, an endpoint that no
class takes, or an empty file.
"""
import csv
import re
import sys

# Loop stages by endpoint register (specification, The update loop)
LOOP_STAGES = [
    (0, r"^u_lane_\d+\.(product_[wi]_s0|mu_[wi]_operand|operand_\w+)"),
    (1, r"^u_lane_\d+\.u_exp2\.\w+_s1\b"),
    (2, r"^u_lane_\d+\.u_exp2\.\w+_s2\b"),
    (3, r"^u_lane_\d+\.u_exp2\.\w+_s3\b"),
    (4, r"^u_lane_\d+\.u_exp2\.(mantissa|shift|exponential)\b"),
    (5, r"^u_lane_\d+\.(weighted_(top|bot)_s5|shift_s5|mu_[wi]_s5|weight_pair)\b"),
    (6, r"^u_lane_\d+\.(jac_\w+_s6|weighted_(top|bot)_s6|shift_s6)\b"),
    (7, r"^u_lane_\d+\.sum_\w+"),
    (16, r"^u_lane_\d+\.g_slot\[\d\]\.(tw|ti|water_clamped|iodine_clamped|ill)\b"),
]
for stage in range(8, 16):
    LOOP_STAGES.append((stage, r"^u_solver\.\w+_s%d\b" % stage))
# The multipliers' operand registers, loaded at the end of stages 8, 9, 10
# and 14 (one class, since the register does not tell the stage)
LOOP_STAGES.append(("8, 9, 10, 14 (multiplier operand registers)", r"^u_solver\.multiplier_[ab]_(left|right)\b"))


def bank_of(start):
    match = re.match(r"^u_bankrd_(\d)\.u_sram_(\d)\.u_macro/", start)
    if match:
        return "B%d" % (2 * int(match.group(1)) + int(match.group(2)))
    if re.match(r"^u_input\.u_grid_sram\.", start):
        return "G"
    return None


def classify(row):
    start, end = row["start"], row["end"]
    start_port = "/" not in start
    end_port = "/" not in end
    if row["start_clock"] != row["end_clock"]:
        return "clk_cfg crossings"
    if start_port and start.startswith("res_ready"):
        return "res_ready to the output stage and credit count (DR-23)"
    if re.match(r"^u_lane_\d+\.coef_bin", start):
        return "coefficient selects' round trip from coef_bin (DR-16)"
    bank = bank_of(start)
    if bank:
        return "SRAM read, bank %s" % bank
    if re.search(r"\.u_cell/GATE$", end) or re.search(r"gate\.u_cell/", end):
        return "clock-gate enables"
    if start_port or end_port:
        port = start if start_port else end
        for prefix in ("ray_", "res_", "smp_", "s_axil_", "scan_", "test_mode", "rst_n"):
            if port.startswith(prefix):
                return "ports, %s*" % prefix.rstrip("_") if prefix.endswith("_") else "ports, %s" % prefix
        return "ports, other"
    if start.startswith("u_smp_pipe.") or end.startswith("u_smp_pipe."):
        return "pass-through"
    register = end.rsplit("/", 1)[0]
    for stage, pattern in LOOP_STAGES:
        if re.match(pattern, register):
            return "loop stage %s" % stage
    if register.startswith("u_solver."):
        return "other solver stages"
    if register.startswith("u_input.") or register.startswith("u_output."):
        return "input and output stages"
    if register.startswith("u_regs.") or register.startswith("u_bankrd_") or register.startswith("u_axil."):
        return "register block, memory port"
    if register.startswith("u_lane_"):
        return "other lane registers"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    classes = {}
    with open(sys.argv[1]) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                slack = float(row["slack"])
            except (TypeError, ValueError):
                sys.exit("endpoint_classes: unreadable line %r" % row)
            name = classify(row)
            if name is None:
                sys.exit("endpoint_classes: no class takes %s -> %s" % (row["start"], row["end"]))
            entry = classes.setdefault(name, {"count": 0, "tns": 0.0, "worst": None})
            entry["count"] += 1
            entry["tns"] += slack
            if entry["worst"] is None or slack < float(entry["worst"]["slack"]):
                entry["worst"] = row
    if not classes:
        sys.exit("endpoint_classes: no failing endpoint in %s" % sys.argv[1])
    print("%-58s %8s %5s %8s %7s %7s %7s %8s  worst path" % (
        "class", "worst", "count", "tns", "launch", "capture", "diff", "tree"))
    total = 0
    for name, entry in sorted(classes.items(), key=lambda item: float(item[1]["worst"]["slack"])):
        row = entry["worst"]
        slack = float(row["slack"])
        launch, capture = row["launch_clock"], row["capture_clock"]
        if launch and capture:
            diff = float(capture) - float(launch)
            balanced = slack - min(diff, 0.0)
            diff_text, tree_text = "%+.3f" % diff, "%+.3f" % balanced
        else:
            diff_text, tree_text = "port", "-"
        print("%-58s %+8.3f %5d %+8.2f %7s %7s %7s %8s  %s -> %s" % (
            name, slack, entry["count"], entry["tns"], launch or "-", capture or "-",
            diff_text, tree_text, row["start"], row["end"]))
        total += entry["count"]
    print("%d failing endpoints in %d classes" % (total, len(classes)))


if __name__ == "__main__":
    main()
