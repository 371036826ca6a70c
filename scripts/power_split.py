#!/usr/bin/env python3
"""Power of a routed habu_sdu layout by unit, register group and clock tree.

Usage: power_split.py [--split-only] INSTANCES.tsv CLOCKS.log ACTIVITY.tcl NETLIST.v LEF...

INSTANCES.tsv is a sign-off power run's power per instance (internal,
switching, leakage, total, in W); CLOCKS.log the same run's lists of the
instances it counts as sequential and as clock tree, with the clock ports and
periods; ACTIVITY.tcl the activity that the power was computed with
(transition density per second and duty of each pin); NETLIST.v the layout's
netlist and the LEFs its cells' pin directions. Prints five tables: units,
register groups, clock tree levels and branches, SRAMs, and the clock gates
of CANDIDATES with their expected savings. --split-only leaves out the last
table, which fits the ungated registers' energy and needs enough of them of
each cell that the solver's gated registers and the candidates' registers
use (a layout with the planned gates in place has too few).

Registers and named cells go to a unit by name (u_lane_0. is lane), and each
register to the first group of GROUPS that its name matches. A combinational
cell goes to the group of the cells it feeds, nearest first, by a vote of its
loads (the rule of flow/floorplan/units.tcl, applied to groups): the walk
starts at register data pins (not CLK, SCD, SCE, RESET_B), clock gate enables
and SRAM inputs, and runs backwards through combinational cells. A cell that
it does not reach takes the group of its drivers by a forward walk; what is
left is 'other'. Clock tree cells are the power run's own list, each traced
from its clock port, with its level (cells from the port, itself included)
and the clock gate that it hangs from.

A planned gate saves (1 - enable) of its registers' clock pin power and of
their share of the leaf buffers, less the power of the new gates. The clock
pin power of a register is its internal power less b x its D changes, where
internal energy per cycle = a + b x D changes per cycle is fitted on the
ungated registers of its cell.

Exits 1 with a message if a file is missing, empty or cut off, a column is
missing, a line is not parsed, a cell or pin is unknown, the netlist and the
power table disagree on an instance, a register matches no group, a pin that
the tables need has no activity, or a clock tree cell or a register's clock
pin is not reached from a clock port.
"""
import re
import sys
import textwrap
from collections import Counter, defaultdict

UNITS = [("lane", r"^u_lane_\d+\."), ("solver", r"^u_solver\."), ("input", r"^u_input\."),
         ("output", r"^u_output\."), ("regs", r"^u_regs\."), ("axil", r"^u_axil\."),
         ("bankrd", r"^u_bankrd_\d+\."), ("smp_pipe", r"^u_smp_pipe\."), ("reset", r"^u_reset_sync_\w+\."),
         ("spares", r"^spare_\d+_")]
ORDER = ["lane", "solver", "input", "output", "regs", "axil", "bankrd", "smp_pipe", "reset", "spares",
         "clock tree", "SRAMs", "fill/decap", "other"]
L = r"^u_lane_\d+\."
GROUPS = [
    ("lane", "slot registers", L + r"g_slot\[\d\]\.(tw|ti|m_top|m_bot|channel|tag|water_clamped|iodine_clamped)\b"),
    ("lane", "slot valid, count, ill", L + r"g_slot\[\d\]\.(valid|count|ill)\b"),
    ("lane", "operand selects", L + r"(active_slot|operand_first_bin|mu_w_operand|mu_i_operand)\b"),
    ("lane", "bank requests", L + r"(bank_read|bank_channel|bank_slot)\b"),
    ("lane", "bins issued ahead", L + r"(coef_bin|weight_index|weight_slot)\b"),
    ("lane", "pipeline, stages 0 to 7", L + r"(product_[wi]_s0|u_exp2\.\w+|weight_pair|weighted_\w+|jac_\w+_s6"
                                        r"|mu_[wi]_s5|shift_s[56]|sum_\w+)\b"),
    ("solver", "stage valids, update strobe", r"^u_solver\.(stage_valid|upd_valid)\b"),
    ("solver", "stage registers", r"^u_solver\.\w+\b"),
    ("input", "ray register accept_data", r"^u_input\.accept_data\b"),
    ("input", "ray register hold_data", r"^u_input\.hold_data\b"),
    ("input", "grid capture", r"^u_input\.grid_capture\b"),
    ("input", "start register", r"^u_input\.start_(tw|ti|m_top|m_bot|channel|tag)\b"),
    ("input", "admission, schedule", r"^u_input\.(start_slot|ray_ready|pending|credits|accept_valid|window"
                                     r"|grid_mem_read_stage\d|grid_capture_enable)\b"),
    ("output", "FIFO head", r"^u_output\.head\b"),
    ("output", "FIFO body entries", r"^u_output\.(body\[|g_entry\[)"),
    ("output", "FIFO control", r"^u_output\.(head_valid|body_count|read_pointer|write_pointer)\b"),
    ("regs", "coefficients mu_w", r"^u_regs\.(mu_w\[|g_mu_w\[)"),
    ("regs", "coefficients mu_i", r"^u_regs\.(mu_i\[|g_mu_i\[)"),
    ("regs", "counters", r"^u_regs\.(ray_count|result_count)\b"),
    ("regs", "clamp limits", r"^u_regs\.(g_)?(water_max|iodine_max)\b"),
    ("regs", "status, control", r"^u_regs\.(ctrl_enable|clamped_sticky|axi_error_sticky)\b"),
    ("regs", "read value, response", r"^u_regs\.(read_value|response_\w+)\b"),
    ("regs", "coefficient read words", r"^u_regs\.mu_read_word\b"),
    ("regs", "access, sequencer", r"^u_regs\.(access_\w+|mem_\w+|memory_read_wait|register_execute"
                                  r"|\w+_write_strobe|\w+_read_select)\b"),
    ("bankrd", "capture registers", r"^u_bankrd_\d\.(capture\b|g_capture\[|g_side\[)"),
    ("bankrd", "read return, capture enables", r"^u_bankrd_\d\.(mem_read_stage\d|half_stage\d|capture_enable"
                                               r"|set_load)\b"),
    ("bankrd", "weight selects", r"^u_bankrd_\d\.g_weight\[\d\]\.(pair_hit|side|half|bin|slot)\b"),
    ("axil", "holding registers", r"^u_axil\.(write_address|write_data|write_strobe|read_address)\b"),
    ("axil", "request registers", r"^u_axil\.request_\w+\b"),
    ("axil", "response registers", r"^u_axil\.s_axil_\w+\b"),
    ("axil", "channel state", r"^u_axil\.(interface_ready|\w+_full)\b"),
    ("smp_pipe", "pass-through stages", r"^u_smp_pipe\.smp_stage\d\b"),
    ("reset", "synchronizers", r"^u_reset_sync_\w+\.release_stage\d\b"),
    ("spares", "spare flops", r"^spare_\d+_flop_\d+$"),
]
NOT_DATA = {"CLK", "SCD", "SCE", "RESET_B", "SET_B", "A_CLK"}

# Clock gates to plan: name, register groups, new gates, new registers (an
# enable that must be delayed a cycle), and the enable: the sum (or, with
# 'max', the largest) of pin figures from the activity, each a duty ('duty'),
# changes per cycle ('rate') or rising edges per cycle ('rise'). 'banks' is
# one for each bank SRAM of the netlist (u_bankrd_*: eight 512x64 in the base,
# four 1024x64 in the four-bank derivative), and 'bank reads' their A_REN.
CANDIDATES = [
    ("u_regs mu_w", ["regs/coefficients mu_w"], 16, 0, "sum", [("u_regs.mu_w_write_strobe.Q", "duty")]),
    ("u_regs mu_i", ["regs/coefficients mu_i"], 16, 0, "sum", [("u_regs.mu_i_write_strobe.Q", "duty")]),
    ("u_regs counters", ["regs/counters"], 2, 0, "max",
     [("u_regs.ray_count[0].Q", "rate"), ("u_regs.result_count[0].Q", "rate")]),
    ("u_regs clamp limits", ["regs/clamp limits"], 2, 0, "sum",
     [("u_regs.water_max_write_strobe.Q", "duty"), ("u_regs.iodine_max_write_strobe.Q", "duty")]),
    ("u_regs access, read value", ["regs/access, sequencer", "regs/read value, response"], 2, 0, "sum",
     [("u_regs.access_active.Q", "duty"), ("u_regs.access_active.Q", "rise")]),
    ("bank capture registers", ["bankrd/capture registers"], "banks", "banks", "max", "bank reads"),
    ("result FIFO head, entries", ["output/FIFO head", "output/FIFO body entries"], 3, 0, "sum",
     [("u_regs.result_count[0].Q", "rate")]),
    ("AXI slave registers", ["axil/holding registers", "axil/request registers", "axil/response registers"], 5, 0,
     "sum", [(f"u_axil.{r}.Q", "rise") for r in ("write_address_full", "write_data_full", "read_address_full",
                                                 "request_valid", "s_axil_bvalid", "s_axil_rvalid")]),
    ("input ray registers", ["input/ray register accept_data", "input/ray register hold_data", "input/grid capture"],
     3, 1, "sum", [("u_input.accept_valid.Q", "duty")]),
    ("input start register", ["input/start register"], 1, 0, "sum",
     [("u_input.start_slot[0].Q", "duty"), ("u_input.start_slot[1].Q", "duty")]),
]


class InputError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise InputError(f"{path}: empty file")
    if not text.endswith("\n"):
        raise InputError(f"{path}: the last line has no line end: the file is cut off")
    return text


def parse_lef(paths):
    pins, blocks = {}, set()
    for path in paths:
        macro = pin = None
        for line in read_lines(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = {}
            elif words[:2] == ["CLASS", "BLOCK"] and macro and not pin:
                blocks.add(macro)
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif words[:1] == ["DIRECTION"] and pin:
                pins[macro][pin][0] = words[1]
            elif words[:1] == ["USE"] and pin:
                pins[macro][pin][1] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (pin, macro):
                pin = None
    if not pins:
        raise InputError(f"no MACRO in {paths}")
    return {m: {p: d for p, (d, use) in ps.items() if use not in ("POWER", "GROUND")} for m, ps in pins.items()}, blocks


def parse_netlist(path, lef):
    """Instances (cell, name, [(pin, net, direction)]) and the ports' directions of a flat netlist."""
    text = re.sub(r"//[^\n]*", "", read_lines(path))
    statements = text.split(";")
    if statements[-1].strip() != "endmodule":
        raise InputError(f"{path}: no endmodule at the end: the netlist is cut off")
    ports, instances = {}, []
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")
    for statement in statements[:-1]:
        body = statement.strip()
        words = body.split()
        if words[0] == "module":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", body, re.S)
            if not match:
                raise InputError(f"{path}: declaration not parsed: {body[:80]}")
            for name in match.group(4).split(","):
                name = name.strip()
                if words[0] == "wire":
                    continue
                if match.group(2) is None:
                    ports[name] = words[0]
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", body, re.S)
        if not match:
            raise InputError(f"{path}: statement not parsed: {body[:80]}")
        cell, name, inner = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell not in lef:
            raise InputError(f"{path}: instance {name}: cell {cell} is in no LEF")
        if connection.sub("", inner).replace(",", "").strip():
            raise InputError(f"{path}: instance {name}: connections not parsed")
        conns = []
        for pin, expression in connection.findall(inner):
            nets = [n.strip() for n in expression.strip("{}").split(",")] if expression.startswith("{") \
                else [expression]
            bits = [(pin, nets[0])] if len(nets) == 1 and not expression.startswith("{") else \
                [(f"{pin}[{len(nets) - 1 - k}]", net) for k, net in enumerate(nets)]
            for bit_pin, net in bits:
                if not net:
                    continue
                if bit_pin not in lef[cell]:
                    raise InputError(f"{path}: instance {name}: pin {bit_pin} is not a signal pin of {cell}")
                conns.append((bit_pin, net.lstrip("\\").strip(), lef[cell][bit_pin]))
        instances.append((cell, name, conns))
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


def parse_power(path):
    lines = read_lines(path).splitlines()
    header = lines[0].split("\t")
    need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    missing = [c for c in need if c not in header]
    if missing:
        raise InputError(f"{path}: no column {missing}")
    index = [header.index(c) for c in need]
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [fields[i] for i in index]
            power[values[0]] = (values[1], *(float(v) for v in values[2:]))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: line not parsed: {line[:80]}")
    if not power:
        raise InputError(f"{path}: no rows")
    return power


def parse_classes(path):
    classes, clocks, finished = {}, {}, False
    for number, line in enumerate(read_lines(path).splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("sequential", "clock"):
            classes.setdefault(words[2], words[1])
        elif len(words) == 4 and words[0] == "CLOCK":
            clocks[words[1]] = (float(words[2]), int(words[3]))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: line not parsed: {line[:80]}")
    if not finished or not clocks:
        raise InputError(f"{path}: no 'SCRIPT FINISHED' or no CLOCK line: the run did not end")
    return classes, clocks


def parse_activity(path):
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    tail = {"foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
            "sta::set_power_input_port_activity] {", "foreach object $objects {",
            "set name [string map {\\\\ {} / .} [get_full_name $object]]",
            "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }", "}"}
    activity, seen = {}, set()
    for number, line in enumerate(read_lines(path).splitlines(), 1):
        match = pattern.fullmatch(line)
        if match:
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: figures not parsed: {line[:80]}")
        elif line.strip() in tail:
            seen.add(line.strip())
        else:
            raise InputError(f"{path}:{number}: line not parsed: {line[:80]}")
    if not activity or seen != tail:
        raise InputError(f"{path}: no activity lines, or the closing loop that applies them is missing")
    return activity


def unit_of_name(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def main(argv):
    split_only = argv[:1] == ["--split-only"]
    if split_only:
        argv = argv[1:]
    if len(argv) < 5:
        print(__doc__, file=sys.stderr)
        return 2
    power = parse_power(argv[0])
    classes, clocks = parse_classes(argv[1])
    activity = parse_activity(argv[2])
    lef, blocks = parse_lef(argv[4:])
    ports, instances = parse_netlist(argv[3], lef)

    def act(pin):
        if pin not in activity:
            raise InputError(f"no activity for {pin}")
        return activity[pin]

    # instances and their class
    names = [name for _c, name, _p in instances]
    where = {name: i for i, name in enumerate(names)}
    for cell, name, _p in instances:
        if name not in power:
            raise InputError(f"instance {name} of the netlist is not in the power table")
        if power[name][0] != cell:
            raise InputError(f"instance {name}: {cell} in the netlist, {power[name][0]} in the power table")
    extra = [n for n in power if n not in where]
    # Fill, decap and antenna diode cells are not in the netlist that the
    # flow writes; any other missing instance is an error
    for name in extra:
        if power[name][0] not in lef or (lef[power[name][0]] and not power[name][0].startswith("sg13g2_antenna")):
            raise InputError(f"instance {name} ({power[name][0]}) of the power table is not in the netlist")
    gate_cells = {m for m, ps in lef.items() if "GCLK" in ps}
    kind = []
    for cell, name, _p in instances:
        if name.startswith("spare_"):
            kind.append("spare")
        elif cell in blocks:
            kind.append("macro")
        elif classes.get(name) == "clock":
            kind.append("clock")
        elif classes.get(name) == "sequential":
            kind.append("flop")
        else:
            kind.append("comb")

    driver, loads = {}, defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for i, (_cell, _name, conns) in enumerate(instances):
        for pin, net, direction in conns:
            if direction == "OUTPUT":
                if net in driver:
                    raise InputError(f"net {net} has two drivers")
                driver[net] = (i, pin)
            else:
                loads[net].append((i, pin))
    for net in loads:
        if net not in driver and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            raise InputError(f"net {net} has loads and no driver")

    # register groups
    group = {}
    for i, name in enumerate(names):
        if kind[i] in ("flop", "spare") and classes.get(name) == "sequential":
            for unit, label, pattern in GROUPS:
                if re.search(pattern, name):
                    group[i] = f"{unit}/{label}"
                    break
            else:
                raise InputError(f"register {name} matches no group")

    # combinational cells: backward vote from data endpoints, then forward from drivers
    def walkable(i):
        return i != "port" and kind[i] == "comb" and i not in group

    def cast(i, target, forward, votes, data_only=False):
        for pin, net, direction in instances[i][2]:
            if forward and direction == "OUTPUT":
                for j, _pin in loads[net]:
                    if walkable(j):
                        votes[j][target] += 1
            elif not forward and direction == "INPUT" and not (data_only and pin in NOT_DATA):
                if net in driver and walkable(driver[net][0]):
                    votes[driver[net][0]][target] += 1

    votes = defaultdict(Counter)
    for i, (cell, name, _conns) in enumerate(instances):
        if kind[i] == "flop":
            cast(i, group[i], False, votes, True)
        elif cell in gate_cells:
            cast(i, f"{unit_of_name(name)}/clock gate enables", False, votes, True)
        elif kind[i] == "macro":
            cast(i, f"{unit_of_name(name)}/SRAM ports", False, votes, True)
    for forward in (False, True):
        if forward:
            for i in list(group):
                cast(i, group[i], True, votes)
        while votes:
            chosen = {i: min(c.items(), key=lambda item: (-item[1], item[0]))[0] for i, c in votes.items()}
            group.update(chosen)
            votes = defaultdict(Counter)
            for i, target in chosen.items():
                cast(i, target, forward, votes)
    unit = []
    for i, name in enumerate(names):
        if kind[i] == "spare":
            unit.append("spares")
        elif kind[i] == "clock":
            unit.append("clock tree")
        elif kind[i] == "macro":
            unit.append("SRAMs")
        elif i in group:
            unit.append(group[i].split("/")[0])
        else:
            unit.append(unit_of_name(name) or "other")
            group[i] = f"{unit[i]}/other"
        if unit[i] not in ORDER:
            unit[i] = "other"

    # clock trees from the ports
    roots = {}
    for port, (period, _count) in clocks.items():
        if port not in driver:
            raise InputError(f"clock {port} is no input port of the netlist")
        roots[port] = 2.0 / period  # transitions per second
    tree = {}  # clock cell -> (root, level, gate, parent)
    sink = {}  # register or SRAM -> (root, level, gate, leaf)
    other_loads = []
    for root in roots:
        stack = [(root, 0, None, None)]
        while stack:
            net, level, gate, parent = stack.pop()
            for j, pin in loads[net]:
                if j == "port":
                    continue
                if kind[j] == "clock":
                    tree[j] = (root, level + 1, gate, parent)
                    behind = j if instances[j][0] in gate_cells else gate
                    for out_pin, out_net, direction in instances[j][2]:
                        if direction == "OUTPUT":
                            stack.append((out_net, level + 1, behind, j))
                elif pin in ("CLK", "A_CLK") and kind[j] in ("flop", "macro", "spare"):
                    sink[j] = (root, level, gate, parent)
                else:
                    other_loads.append(f"{names[j]}.{pin}")
    lost = [names[i] for i in range(len(names)) if kind[i] == "clock" and i not in tree]
    lost += [names[i] for i in range(len(names)) if kind[i] in ("flop", "macro") and i not in sink]
    if lost:
        raise InputError(f"{len(lost)} clock tree cells or registers not reached from a clock port, such as {lost[:3]}")
    sinks_of = defaultdict(list)
    for j, (_r, _l, _g, leaf) in sink.items():
        sinks_of[leaf].append(j)
    below = defaultdict(list)  # clock cell -> sinks downstream
    for j, (_r, _l, _g, leaf) in sink.items():
        while leaf is not None:
            below[leaf].append(j)
            leaf = tree[leaf][3]

    mw = lambda i: power[names[i]][4] * 1e3
    print(f"power table {argv[0]}: {len(power)} instances, {sum(p[4] for p in power.values()) * 1e3:.3f} mW\n"
          f"netlist {argv[3]}: {len(instances)} instances")
    seq = sum(mw(i) for i in range(len(names)) if classes.get(names[i]) == "sequential" and kind[i] != "macro")
    clk = sum(mw(i) for i in range(len(names)) if kind[i] == "clock")
    mac = sum(mw(i) for i in range(len(names)) if kind[i] == "macro")
    total = sum(p[4] for p in power.values()) * 1e3
    print(f"classes: registers {seq:.3f} mW, clock tree {clk:.3f} mW, SRAMs {mac:.3f} mW, "
          f"other cells {total - seq - clk - mac:.3f} mW")

    # 1. units
    print("\n1. Power by unit (mW)\n")
    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for i, name in enumerate(names):
        row = rows[unit[i]]
        row[0] += 1
        is_reg = classes.get(name) == "sequential" and kind[i] != "macro"
        row[1] += is_reg
        row[2 if is_reg else 3 if kind[i] == "clock" else 4 if kind[i] == "macro" else 5] += mw(i)
    for name in extra:
        rows["fill/decap"][0] += 1
        rows["fill/decap"][5] += power[name][4] * 1e3
    print(f"{'unit':12} {'cells':>6} {'regs':>5} {'regs mW':>8} {'clock mW':>8} {'SRAM mW':>8} {'comb mW':>8} "
          f"{'total mW':>8} {'%':>5}")
    for name in ORDER:
        r = rows[name]
        print(f"{name:12} {r[0]:6d} {r[1]:5d} {r[2]:8.3f} {r[3]:8.3f} {r[4]:8.3f} {r[5]:8.3f} "
              f"{sum(r[2:]):8.3f} {100 * sum(r[2:]) / total:5.1f}")
    print(f"{'all':12} {sum(r[0] for r in rows.values()):6d} {sum(r[1] for r in rows.values()):5d} "
          + " ".join(f"{sum(r[k] for r in rows.values()):8.3f}" for k in range(2, 6)) + f" {total:8.3f}")

    # 2. register groups
    f_of = {root: roots[root] / 2 for root in roots}
    print("\n2. Register groups: registers on the ungated and on a gated clock, their power, and the\n"
          "combinational cells attributed to them. Clocked: clock pin cycles per cycle of the port clock;\n"
          "Q: changes per cycle of the port clock, mean of the bits and largest bit\n")
    print(f"{'unit / group':36} {'clock':8} {'regs':>4} {'ungat':>5} {'gated':>5} {'regs mW':>7} {'uW/reg':>6} "
          f"{'comb':>5} {'comb mW':>7} {'clocked':>7} {'Q mean':>7} {'Q max':>7}")
    members = defaultdict(list)
    for i in range(len(names)):
        if i in group:
            members[group[i]].append(i)
    keys = [f"{u}/{g}" for u, g, _p in GROUPS]
    keys += sorted((k for k in members if k not in keys), key=lambda k: (ORDER.index(k.split("/")[0]), k))
    stats = {}
    for key in sorted(keys, key=lambda k: ORDER.index(k.split("/")[0])):
        regs = [i for i in members[key] if i in sink]
        comb = [i for i in members[key] if kind[i] == "comb"]
        if not regs and not comb:
            continue
        stats[key] = {"regs": regs}
        clocked = [act(f"{names[i]}.CLK")[0] / roots[sink[i][0]] for i in regs]
        q = [(activity.get(f"{names[i]}.Q", (0, 0)) if kind[i] == "spare" else act(f"{names[i]}.Q"))[0]
             / f_of[sink[i][0]] for i in regs]
        gated = sum(1 for i in regs if sink[i][2] is not None)
        regs_mw = sum(mw(i) for i in regs)
        n = max(len(regs), 1)
        print(f"{key:36} {sink[regs[0]][0] if regs else '':8} {len(regs):4d} {len(regs) - gated:5d} {gated:5d} "
              f"{regs_mw:7.3f} {1e3 * regs_mw / n:6.2f} {len(comb):5d} {sum(mw(i) for i in comb):7.3f} "
              f"{sum(clocked) / n:7.4f} {sum(q) / n:7.5f} {max(q, default=0):7.5f}")

    # 3. clock trees by level and by gate
    print("\n3. Clock tree cells by clock and level (level 1 is driven by the port)\n")
    print(f"{'clock':8} {'level':>5} {'cells':>5} {'gates':>5} {'mW':>7} {'behind':>6} {'mW':>7} {'leaf':>5} "
          f"{'regs':>5} {'SRAMs':>5}")
    levels = defaultdict(lambda: [0, 0, 0, 0.0, 0, 0, 0, 0.0])
    for i, (root, level, gate, _p) in tree.items():
        row = levels[(root, level)]
        row[0] += 1
        row[1] += instances[i][0] in gate_cells
        row[2] += gate is not None
        row[3] += mw(i)
        row[7] += mw(i) if gate is not None else 0.0
        row[4] += bool(sinks_of.get(i))
    for j, (root, level, _g, _leaf) in sink.items():
        levels[(root, level)][5 if kind[j] != "macro" else 6] += 1
    for (root, level), r in sorted(levels.items()):
        print(f"{root:8} {level:5d} {r[0]:5d} {r[1]:5d} {r[3]:7.3f} {r[2]:6d} {r[7]:7.3f} {r[4]:5d} {r[5]:5d} "
              f"{r[6]:5d}")
    print("\nClock tree cells and registers by the gate they hang from (enabled: cycles per cycle),\n"
          "and the registers and SRAMs of each branch by group\n")
    print(f"{'branch':40} {'level':>5} {'enabled':>7} {'gate uW':>7} {'bufs':>5} {'bufs mW':>7} {'regs':>5} "
          f"{'regs mW':>7}")
    branches = defaultdict(lambda: [0, 0.0, 0, 0.0, Counter()])
    for i, (root, _l, gate, _p) in tree.items():
        if instances[i][0] not in gate_cells:
            b = branches[names[gate] if gate is not None else f"{root}, ungated"]
            b[0] += 1
            b[1] += mw(i)
    for j, (root, _l, gate, _leaf) in sink.items():
        b = branches[names[gate] if gate is not None else f"{root}, ungated"]
        b[2] += kind[j] != "macro"
        b[3] += mw(j) if kind[j] != "macro" else 0.0
        b[4][group[j].split("/")[-1] if kind[j] != "macro" else "SRAMs"] += 1
    for key, b in sorted(branches.items(), key=lambda kv: ("ungated" not in kv[0], kv[0])):
        if key in where:
            g = where[key]
            enabled = act(f"{key}.GCLK")[0] / act(f"{key}.CLK")[0]
            print(f"{key:40} {tree[g][1]:5d} {enabled:7.4f} {1e3 * mw(g):7.2f} {b[0]:5d} {b[1]:7.3f} {b[2]:5d} "
                  f"{b[3]:7.3f}")
        else:
            print(f"{key:40} {'':5} {1:7.4f} {'':7} {b[0]:5d} {b[1]:7.3f} {b[2]:5d} {b[3]:7.3f}")
        print(textwrap.fill(", ".join(f"{k} {v}" for k, v in b[4].most_common()), 100,
                            initial_indent="    ", subsequent_indent="    "))
    if other_loads:
        print(f"clock loads that are neither tree cells nor clock pins: {len(other_loads)}, such as {other_loads[:3]}")

    # 4. SRAMs
    print("\n4. SRAMs (mW), the duty of their enables and the changes of their outputs per cycle\n")
    print(f"{'SRAM':28} {'internal':>8} {'switch':>7} {'leakage':>7} {'total':>7} {'A_MEN':>6} {'A_REN':>6} "
          f"{'A_WEN':>6} {'A_DOUT':>6}")
    for i in sorted((i for i in range(len(names)) if kind[i] == "macro"), key=lambda i: names[i]):
        p = power[names[i]]
        duties = [act(f"{names[i]}.{pin}")[1] for pin in ("A_MEN", "A_REN", "A_WEN")]
        outs = [act(f"{names[i]}.{pin}")[0] / f_of[sink[i][0]] for pin, _n, d in instances[i][2]
                if pin.startswith("A_DOUT")]
        print(f"{names[i]:28} {p[1] * 1e3:8.4f} {p[2] * 1e3:7.4f} {p[3] * 1e3:7.4f} {p[4] * 1e3:7.4f} "
              + " ".join(f"{d:6.4f}" for d in duties) + f" {sum(outs) / len(outs):6.4f}")

    # 5. planned clock gates. The internal energy per port clock cycle of the ungated registers of a cell
    # is fitted to a + b x (D changes per cycle): a is the clock pin's part, b x D the data's.
    if split_only:
        print("\n5. Clock gates to plan: left out (--split-only)")
        return 0
    print("\n5. Clock gates to plan\n\ninternal energy per clock cycle of ungated registers\n"
          "= a + b x D changes per cycle (least squares):")
    fit = {}
    for cell in sorted({instances[i][0] for i in sink if kind[i] == "flop"}):
        points = [(act(f"{names[i]}.D")[0] / f_of[sink[i][0]], power[names[i]][1] / f_of[sink[i][0]])
                  for i in sink if instances[i][0] == cell and kind[i] == "flop" and sink[i][2] is None]
        mx = sum(x for x, _y in points) / max(len(points), 1)
        my = sum(y for _x, y in points) / max(len(points), 1)
        spread = sum((x - mx) ** 2 for x, _y in points)
        if len(points) < 10 or spread == 0:
            print(f"  {cell}: {len(points)} registers, too few to fit; no register that needs a fit may be of it")
            continue
        b = sum((x - mx) * (y - my) for x, y in points) / spread
        rms = (sum((y - my - b * (x - mx)) ** 2 for x, y in points) / len(points)) ** 0.5
        fit[cell] = (my - b * mx, b)
        print(f"  {cell}: {len(points)} registers, a {1e15 * (my - b * mx):.1f} fJ, b {1e15 * b:.1f} fJ, "
              f"rms of the rest {1e15 * rms:.1f} fJ")
    def fitted(regs):
        for i in regs:
            if instances[i][0] not in fit:
                raise InputError(f"{names[i]}: its cell {instances[i][0]} has too few ungated registers "
                                 f"to fit their energy")
        return regs

    banks = sorted(names[i] for i in range(len(names)) if kind[i] == "macro" and re.match(r"u_bankrd_\d+\.", names[i]))
    if not banks:
        raise InputError("no bank SRAM (u_bankrd_*) in the netlist")
    candidates = []
    for label, keys, count, extra, how, sources in CANDIDATES:
        count = len(banks) if count == "banks" else count
        extra = len(banks) if extra == "banks" else extra
        if sources == "bank reads":
            sources = [(f"{bank}.A_REN", "duty") for bank in banks]
        candidates.append((label, keys, count, extra, how, sources))
    # the fit's check on the solver's gated registers, on those of a fitted cell
    solver = [i for i in stats["solver/stage registers"]["regs"] if sink[i][2] is not None]
    unfitted = [i for i in solver if instances[i][0] not in fit]
    if unfitted:
        print(f"solver's gated stage registers of a cell without a fit, left out of the check: {len(unfitted)}")
        solver = [i for i in solver if instances[i][0] in fit]
    if not solver:
        raise InputError("no solver register of a fitted cell to check the fit on")
    clocked = [act(f"{names[i]}.CLK")[0] / roots[sink[i][0]] for i in solver]
    model = sum(f_of[sink[i][0]] * fit[instances[i][0]][0] * c + fit[instances[i][0]][1] * act(f"{names[i]}.D")[0]
                for i, c in zip(solver, clocked))
    print(f"solver's gated stage registers: {len(solver)}, {1e3 * sum(mw(i) for i in solver) / len(solver):.3f} uW "
          f"each, internal {1e6 * sum(power[names[i]][1] for i in solver) / len(solver):.3f} uW,\n"
          f"clocked in {sum(clocked) / len(solver):.4f} of cycles; a x clocked cycles + b x D changes gives "
          f"{1e6 * model / len(solver):.3f} uW")
    gates = [i for i in range(len(names)) if instances[i][0] in gate_cells]
    gate_uw = 1e3 * sum(mw(i) for i in gates) / len(gates)
    ungated = [i for i in sink if kind[i] == "flop" and sink[i][2] is None and sink[i][0] == "clk_core"]
    reg_uw = 1e3 * sum(mw(i) + mw(sink[i][3]) / len(sinks_of[sink[i][3]]) for i in ungated) / len(ungated)
    print(f"existing clock gates: {len(gates)}, {gate_uw:.2f} uW each on average\nungated clk_core registers: "
          f"{len(ungated)}, {reg_uw:.2f} uW each with their share of the leaf buffers")
    base = {re.sub(r"\$_\w+$", "", names[i]): names[i] for i in sink}
    print(f"\n{'candidate':26} {'regs':>4} {'enable':>7} {'regs clk':>8} {'saved':>6} {'leaves':>6} {'saved':>6} "
          f"{'gates':>5} {'regs':>4} {'cost':>5} {'saved mW':>8}")
    planned, total_saved = {}, 0.0
    for label, keys, count, extra, how, sources in candidates:
        figures = []
        for pin, what in sources:
            inst, pin_name = pin.rsplit(".", 1)
            inst = base.get(inst, inst)
            density, duty = act(f"{inst}.{pin_name}")
            f = f_of[sink[where[inst]][0]]
            figures.append(duty if what == "duty" else density / f if what == "rate" else density / (2 * f))
        enable = min(1.0, sum(figures) if how == "sum" else max(figures))
        regs = fitted([i for key in keys for i in stats[key]["regs"] if sink[i][2] is None])
        clock_part = 1e3 * sum(max(0.0, power[names[i]][1] - fit[instances[i][0]][1] * act(f"{names[i]}.D")[0])
                               for i in regs)
        leaves = sum(mw(sink[i][3]) / len(sinks_of[sink[i][3]]) for i in regs)
        cost = (count * gate_uw + extra * reg_uw) / 1e3
        saved = (clock_part + leaves) * (1 - enable) - cost
        total_saved += saved
        planned.update((i, enable) for i in regs)
        print(f"{label:26} {len(regs):4d} {enable:7.5f} {clock_part:8.3f} {clock_part * (1 - enable):6.3f} "
              f"{leaves:6.3f} {leaves * (1 - enable):6.3f} {count:5d} {extra:4d} {cost:5.3f} {saved:8.3f}")
    print(f"{'all':26} {len(planned):4d} {'':7} {'':8} {'':6} {'':6} {'':6} "
          f"{sum(c[2] for c in candidates):5d} {sum(c[3] for c in candidates):4d} {'':5} {total_saved:8.3f}")
    # clock cells above the leaves: those that drive planned registers alone, and the share of all
    covered = [c for c in tree if tree[c][2] is None and not sinks_of.get(c) and all(j in planned for j in below[c])]
    share = 0.0
    for j, enable in planned.items():
        c = tree[sink[j][3]][3]
        while c is not None:
            share += mw(c) / len(below[c]) * (1 - enable)
            c = tree[c][3]
    count = sum(c[2] for c in candidates)
    share *= 1 - count / len(planned)
    print(f"clock cells above the leaves that drive planned registers alone: {len(covered)}, "
          f"{sum(mw(c) for c in covered):.3f} mW")
    print(f"share of the clock cells above the leaves, by clock pins driven, of the planned registers\n"
          f"less one pin for each new gate, times (1 - enable): {share:.3f} mW")
    print(f"{total:.3f} mW less the planned gates: {total - total_saved:.3f} mW\n"
          f"less the share above the leaves too: {total - total_saved - share:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (InputError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
