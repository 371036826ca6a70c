#!/usr/bin/env python3
"""Cells and cell area of a synthesized habu_sdu netlist, by unit and block.

Usage: cell_breakdown.py NETLIST.v STDCELL.lib MACRO.lib... [--counts CELL_COUNTS.txt]

The first Liberty is the standard cells', the others the SRAM macros'.
Registers, SRAM macros and clock gates go to the block of their group, the
instance name less its bit index and cell suffix (BLOCKS below); ties and
the named kit cells of KIT_CELLS go by name. A combinational cell goes to the
nearest group downstream of it: the backward walk starts at the data pins of
every register, clock gate and SRAM macro and at every output port, and
passes through combinational cells only. Nearest is the fewest cells on the
path; a tie goes to the group whose name sorts first. Two exceptions: a cell
in the combinational fan-out of the solver's stage 15 data registers, and
not in that of the start registers, is solver stage 16, which is
combinational into the lane's slot estimate registers; a cell that reaches
only clock, reset or test pins counts with the reset synchronizers.

Exits 1 if a line is not parsed, a cell or pin is unknown to the Liberty, a
net has no driver or two, an instance is left unassigned, a register name
matches no block, the block totals differ from the netlist totals, or the
category totals differ from --counts.
"""
import re
import sys
from collections import defaultdict
from decimal import Decimal

# Blocks by register group (instance name without bit index and cell suffix).
# First match wins. Unit, block, pattern on the group name.
BLOCKS = [
    ("top level", "clock gates", r"^u_\w+\.(g_\w+\[\d+\]\.)?u_\w*gate\.u_cell$"),
    # lane
    ("sdu_lane", "argument multiplies (stage 0)", r"u_lane_\d+\.product_[wi]_s0$"),
    ("sdu_lane", "exp2 stage 1: attenuation sum", r"u_lane_\d+\.u_exp2\.(shift|index|low)_s1$"),
    ("sdu_lane", "exp2 stage 2: table read", r"u_lane_\d+\.u_exp2\.(value|slope|low|shift)_s2$"),
    ("sdu_lane", "exp2 stage 3: interpolation multiply", r"u_lane_\d+\.u_exp2\.(value|correction|shift)_s3$"),
    ("sdu_lane", "exp2 stage 4: subtract and shift", r"u_lane_\d+\.u_exp2\.exponential$"),
    ("sdu_lane", "exp2 stage 4: subtract and shift", r"u_lane_\d+\.u_exp2\.(mantissa|shift)$"),
    ("sdu_lane", "weight select (weight_pair)", r"u_lane_\d+\.weight_pair$"),
    ("sdu_lane", "weight multiplies (stage 5)", r"u_lane_\d+\.(weighted_(top|bot)|shift)_s5$"),
    ("sdu_lane", "Jacobian multiplies (stage 6)", r"u_lane_\d+\.(jac_\w+|weighted_(top|bot)|shift)_s6$"),
    ("sdu_lane", "accumulators (stage 7)", r"u_lane_\d+\.sum_\w+$"),
    ("sdu_lane", "slot registers", r"u_lane_\d+\.g_slot\[\d+\]\.\w+$"),
    ("sdu_lane", "coefficient selects", r"u_lane_\d+\.mu_[wi]_(operand|s5)$"),
    ("sdu_lane", "schedule, bank requests", r"u_lane_\d+\.(active_slot|operand_first_bin|bank_read|bank_channel)$"),
    # solver
    ("sdu_solver", "stage valids", r"u_solver\.(stage_valid|upd_valid)$"),
    ("sdu_solver", "stage 8: Jacobian normalizer", r"u_solver\.(n\d\d|jac_shift)_s8$"),
    ("sdu_solver", "stage 8: residuals", r"u_solver\.(r_top|r_bot|res_top|res_bot|res_shift|slot)_s8$"),
    ("sdu_solver", "multiplier operand registers (loaded in stages 8, 9, 10, 14)", r"u_solver\.multiplier_[ab]_(left|right)$"),
    ("sdu_solver", "stage 9: multiplies", r"u_solver\.\w+_s9$"),
    ("sdu_solver", "stage 10: subtracts", r"u_solver\.\w+_s10$"),
    ("sdu_solver", "stage 11: normalization", r"u_solver\.\w+_s11$"),
    ("sdu_solver", "stage 12: reciprocal table", r"u_solver\.\w+_s12$"),
    ("sdu_solver", "stage 13: interpolation multiply", r"u_solver\.\w+_s13$"),
    ("sdu_solver", "stage 14: subtract", r"u_solver\.\w+_s14$"),
    ("sdu_solver", "stage 15: step multiplies", r"u_solver\.(\w+_s15|upd_range|upd_slot)$"),
    # input
    ("sdu_input", "window counter", r"u_input\.window$"),
    ("sdu_input", "admission, credits, ray registers", r"u_input\.(accept_\w+|hold_data|pending|credits|ray_ready)$"),
    ("sdu_input", "grid read, coarse log2", r"u_input\.(grid_\w+|u_grid_sram\.u_macro)$"),
    ("sdu_input", "start register", r"u_input\.start_\w+$"),
    ("sdu_input", "admission, credits, ray registers", r"^ray_ready$"),
    # bank read, four instances
    ("sdu_bankrd", "capture registers", r"u_bankrd_\d+\.capture$"),
    ("sdu_bankrd", "read control", r"u_bankrd_\d+\.(half_stage\d|mem_read_stage\d)$"),
    ("sdu_bankrd", "SRAM address and write drivers", r"u_bankrd_\d+\.u_sram_\d+\.u_macro$"),
    # output
    ("sdu_output", "result FIFO", r"u_output\.\w+$"),
    ("sdu_output", "result FIFO", r"^res_\w+$"),
    # registers
    ("sdu_regs", "coefficients mu_w, mu_i", r"u_regs\.mu_[wi]$"),
    ("sdu_regs", "read data and response", r"u_regs\.(read_value|response_\w+)$"),
    ("sdu_regs", "counters", r"u_regs\.(ray_count|result_count)$"),
    ("sdu_regs", "limits, control, status", r"u_regs\.(water_max|iodine_max|ctrl_enable|\w+_sticky)$"),
    ("sdu_regs", "decodes and strobes", r"u_regs\.(\w+_read_select|\w+_write_strobe|register_execute)$"),
    ("sdu_regs", "access and memory port", r"u_regs\.(access_\w+|mem_\w+|memory_read_wait)$"),
    # AXI
    ("sdu_axil", "AXI4-Lite slave", r"u_axil\.\w+$"),
    ("sdu_axil", "AXI4-Lite slave", r"^s_axil_\w+$"),
    # pass-through
    ("sdu_smp_pipe", "pass-through stages", r"u_smp_pipe\.smp_stage\d$"),
    ("sdu_smp_pipe", "pass-through stages", r"^smp_out$"),
    # top level
    ("top level", "reset synchronizers", r"u_reset_sync_\w+\.release_stage\d$"),
    # Registers of a unit that no block above names (groups added or renamed
    # since the blocks were written): the unit's other registers
    ("sdu_lane", "other registers", r"^u_lane_\d+\."),
    ("sdu_solver", "other registers", r"^u_solver\."),
    ("sdu_input", "other registers", r"^u_input\."),
    ("sdu_bankrd", "other registers", r"^u_bankrd_\d+\."),
    ("sdu_output", "other registers", r"^u_output\."),
    ("sdu_regs", "other registers", r"^u_regs\."),
    ("sdu_axil", "other registers", r"^u_axil\."),
]

# Kit cells placed by name rather than by cone: unit, block, pattern on the
# instance name
KIT_CELLS = [
    ("sdu_lane", "ill gate (kit cell)", r"u_lane_\d+\.u_ill_gate\.u_cell$"),
    ("top level", "stepping tie (kit cell)", r"u_stepping_tie\.u_cell$"),
]

# Clock gates and ties, found by their Liberty function
CLOCK_GATE_BLOCK = ("top level", "clock gates")
TIE_BLOCK = ("top level", "tie cells")

# Cells that reach no data pin, only clock, reset or test pins: the reset
# synchronizers' test bypass and what joins the resets
CONTROL_BLOCK = ("top level", "reset synchronizers")

# Stage 16 override
STAGE16_BLOCK = ("sdu_solver", "stage 16: denormalize, subtract, clamp")
STAGE16_SOURCES = r"u_solver\.(product_[wi]|scale_shift)_s15$"
STAGE16_EXCLUDE = r"u_input\.start_\w+$"

# Units, reported by area
UNITS = ["sdu_lane", "sdu_solver", "sdu_regs", "sdu_bankrd", "sdu_input",
         "sdu_output", "sdu_axil", "sdu_smp_pipe", "top level"]


class ParseError(Exception):
    pass


# Liberty


def read_liberty(path, cells):
    """Cell area, pin directions and roles, with sequential and tie classes."""
    group_re = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attr_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for line in text.splitlines():
        line = line.strip()
        match = group_re.match(line)
        if match:
            kind, name = match.group(1), match.group(2).strip()
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"area": None, "pins": {}, "ff": False, "clock_gate": False,
                        "next_state": "", "clocked_on": "", "clear": "", "preset": ""}
                cells[name] = cell
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                base = re.sub(r"\[.*$", "", name)
                pin = cell["pins"].setdefault(base, {"direction": None, "clock": False,
                                                     "enable": False, "test": False,
                                                     "function": None})
            elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                cell["ff"] = kind == "ff"
            if line.endswith("}"):
                stack.pop()
            continue
        match = attr_re.match(line)
        if match and cell is not None:
            key, value = match.group(1), match.group(2).strip()
            depth = len(stack)
            if depth == 2 and key == "area":
                cell["area"] = Decimal(value)
            elif depth == 2 and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif depth == 3 and stack[-1][0] == "ff" and key in ("next_state", "clocked_on", "clear", "preset"):
                cell[key] = value
            elif depth == 3 and stack[-1][0] in ("pin", "bus") and pin is not None:
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock" and value == "true":
                    pin["clock"] = True
                elif key == "clock_gate_enable_pin" and value == "true":
                    pin["enable"] = True
                elif key == "clock_gate_test_pin" and value == "true":
                    pin["test"] = True
                elif key == "function":
                    pin["function"] = value
            continue
        opens = line.count("{")
        closes = line.count("}")
        if opens or closes:
            for _ in range(opens):
                stack.append(("?", ""))
            for _ in range(closes):
                if not stack:
                    raise ParseError(f"{path}: unbalanced braces")
                stack.pop()
        if len(stack) < 3:
            pin = None
        if len(stack) < 2:
            cell = None


def classify_cells(cells):
    """Class of each cell: register, clock_gate, tie, buffer, inverter, logic, macro."""
    for name, cell in cells.items():
        inputs = [p for p, d in cell["pins"].items() if d["direction"] == "input"]
        outputs = [p for p, d in cell["pins"].items() if d["direction"] == "output"]
        function = cell["pins"][outputs[0]]["function"] if len(outputs) == 1 else None
        function = function.replace(" ", "") if function else None
        if cell.get("macro"):
            kind = "macro"
        elif cell["ff"]:
            kind = "register"
        elif cell["clock_gate"]:
            kind = "clock_gate"
        elif not inputs and function in ("0", "1"):
            kind = "tie"
        elif len(inputs) == 1 and function == inputs[0]:
            kind = "buffer"
        elif len(inputs) == 1 and function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            kind = "inverter"
        elif function is not None:
            kind = "logic"
        else:
            kind = None  # fill, decap, antenna: an error if instantiated
        cell["kind"] = kind
        # pin roles: data, clock, reset, test
        roles = {}
        names = set(re.findall(r"\w+", cell["next_state"]))
        for pin, data in cell["pins"].items():
            if data["direction"] != "input":
                continue
            if kind == "register":
                if pin in names:
                    roles[pin] = "data"
                elif pin == cell["clocked_on"].strip("!' "):
                    roles[pin] = "clock"
                elif pin in re.findall(r"\w+", cell["clear"] + " " + cell["preset"]):
                    roles[pin] = "reset"
                else:
                    raise ParseError(f"cell {name}: pin {pin} has no role")
            elif kind == "clock_gate":
                roles[pin] = "data" if data["enable"] else "test" if data["test"] else "clock"
            elif kind == "macro":
                roles[pin] = "clock" if data["clock"] else "data"
            elif kind is None:
                break
            else:
                roles[pin] = "input"
        cell["roles"] = roles


# Netlist

TOKEN_RE = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=])", re.S)


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN_RE.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        if match.lastindex:
            tokens.append((match.group(match.lastindex), line, match.lastindex))
        line += text.count("\n", position, match.end())
        position = match.end()
    return tokens


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text)
    # statements split at ';'
    statements = []
    current = []
    for token in tokens:
        current.append(token)
        if token[0] == ";":
            statements.append(current)
            current = []
    if current and not (len(current) == 1 and current[0][0] == "endmodule"):
        raise ParseError(f"line {current[0][1]}: statement not closed (file ends)")
    if not current:
        raise ParseError("no endmodule: the netlist is cut off")

    ports = {}          # port name -> direction
    ranges = {}         # name -> (msb, lsb)
    instances = []      # (type, name, {pin: [nets]}, line)
    module = None
    for statement in statements:
        words = [t[0] for t in statement]
        line = statement[0][1]
        if words[0] == "endmodule":
            raise ParseError(f"line {line}: text after endmodule")
        if words[0] == "module":
            if module is not None:
                raise ParseError(f"line {line}: a second module")
            module = words[1]
            continue
        if module is None:
            raise ParseError(f"line {line}: statement before module")
        if words[0] in ("input", "output", "wire"):
            index = 1
            bits = None
            if words[1] == "[":
                if words[3] != ":" or words[5] != "]":
                    raise ParseError(f"line {line}: range not read")
                bits = (int(words[2]), int(words[4]))
                index = 6
            names = words[index:-1]
            for position, name in enumerate(names):
                if position % 2 == 1:
                    if name != ",":
                        raise ParseError(f"line {line}: declaration not read")
                    continue
                name = net_name(statement[index + position])
                if bits:
                    ranges[name] = bits
                if words[0] != "wire":
                    ports[name] = words[0]
            continue
        # instance: TYPE NAME ( .PIN(expr), ... ) ;
        kinds = [t[2] for t in statement]
        if len(words) < 5 or kinds[0] not in (1, 2) or kinds[1] not in (1, 2) or words[2] != "(" or words[-2] != ")":
            raise ParseError(f"line {line}: statement not parsed: {' '.join(words[:6])}")
        cell_type = words[0]
        name = net_name(statement[1])
        pins = {}
        body = statement[3:-2]
        position = 0
        while position < len(body):
            if body[position][0] != "." or body[position + 2][0] != "(":
                raise ParseError(f"line {body[position][1]}: pin connection not parsed in {name}")
            pin = body[position + 1][0]
            depth = 0
            end = position + 2
            while True:
                if body[end][0] == "(":
                    depth += 1
                elif body[end][0] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise ParseError(f"line {line}: pin {pin} of {name} not closed")
            pins[pin] = parse_expression(body[position + 3:end], ranges, line)
            position = end + 1
            if position < len(body):
                if body[position][0] != ",":
                    raise ParseError(f"line {body[position][1]}: ',' expected in {name}")
                position += 1
        instances.append((cell_type, name, pins, line))
    if module is None:
        raise ParseError("no module")
    # an independent count of instance headers, as a check of the parser
    headers = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(\s*$", text, re.M))
    return module, ports, ranges, instances, headers


def net_name(token):
    text, _line, kind = token
    if kind == 1:
        return text  # escaped, backslash kept
    if kind == 2:
        return text
    raise ParseError(f"line {token[1]}: name expected, found '{text}'")


def parse_expression(tokens, ranges, line):
    """Nets of a pin expression: a name, a bit select or a concatenation."""
    if not tokens:
        return []
    if tokens[0][0] == "{":
        if tokens[-1][0] != "}":
            raise ParseError(f"line {line}: concatenation not closed")
        nets = []
        part = []
        for token in tokens[1:-1] + [(",", line, 4)]:
            if token[0] == ",":
                nets.extend(parse_expression(part, ranges, line))
                part = []
            else:
                part.append(token)
        return nets
    if tokens[0][2] == 3:
        raise ParseError(f"line {line}: constant on a pin is not handled")
    name = net_name(tokens[0])
    if len(tokens) == 1:
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[1][0] == "[" and tokens[3][0] == "]":
        return [f"{name}[{int(tokens[2][0])}]"]
    raise ParseError(f"line {line}: pin expression not parsed")


# Analysis


def group_of(instance_name):
    """Register group: the instance name less its cell suffix and bit index."""
    name = instance_name.lstrip("\\")
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return name


def block_of_group(group):
    for unit, block, pattern in BLOCKS:
        if re.search(pattern, group):
            return (unit, block)
    return None


def analyze(netlist_path, liberty_paths):
    """Block of every instance; raises ParseError on any fault."""
    cells = {}
    for position, path in enumerate(liberty_paths):
        before = set(cells)
        read_liberty(path, cells)
        if position > 0:
            for name in set(cells) - before:
                cells[name]["macro"] = True
    classify_cells(cells)

    module, ports, ranges, instances, headers = read_netlist(netlist_path)
    errors = []
    if headers != len(instances):
        errors.append(f"{len(instances)} instances parsed, {headers} instance headers in the text")

    # connectivity
    driver = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        bits = [f"{name}[{b}]" for b in expand(ranges.get(name))] if name in ranges else [name]
        for bit in bits:
            if direction == "input":
                driver[bit] = ("port", name)
            else:
                loads[bit].append(("port", name, "data"))
    for index, (cell_type, name, pins, line) in enumerate(instances):
        cell = cells.get(cell_type)
        if cell is None or cell["kind"] is None:
            errors.append(f"line {line}: cell {cell_type} of {name} is in no Liberty or of no known class")
            continue
        for pin, nets in pins.items():
            data = cell["pins"].get(pin)
            if data is None:
                errors.append(f"line {line}: pin {pin} of {cell_type} unknown")
                continue
            for net in nets:
                if data["direction"] == "output":
                    if net in driver:
                        errors.append(f"net {net} has two drivers")
                    driver[net] = ("cell", index)
                else:
                    loads[net].append(("cell", index, cell["roles"][pin]))
    for net, sinks in loads.items():
        if net not in driver:
            errors.append(f"net {net} has loads and no driver")
    if errors:
        raise ParseError("; ".join(errors[:10]) + (f"; and {len(errors) - 10} more" if len(errors) > 10 else ""))

    kinds = [cells[t]["kind"] for t, _n, _p, _l in instances]
    block = [None] * len(instances)

    # registers, clock gates, ties, macros and named kit cells by name
    unmatched = []
    by_name = set()
    for index, (cell_type, name, pins, line) in enumerate(instances):
        plain = name.lstrip("\\")
        kind = kinds[index]
        for unit, blk, pattern in KIT_CELLS:
            if re.search(pattern, plain):
                block[index] = (unit, blk)
                by_name.add(index)
        if block[index] is not None:
            continue
        if kind == "clock_gate":
            block[index] = CLOCK_GATE_BLOCK
        elif kind == "tie":
            block[index] = TIE_BLOCK
        elif kind in ("register", "macro"):
            found = block_of_group(group_of(name))
            if found is None:
                unmatched.append(plain)
            block[index] = found

    # group of each endpoint pin
    def endpoint_group(sink):
        if sink[0] == "port":
            return sink[1]
        return group_of(instances[sink[1]][1])

    # named combinational kit cells are walked through, but keep their block
    def is_walked(index):
        return kinds[index] in ("logic", "buffer", "inverter")

    input_nets = [[] for _ in instances]
    output_nets = [[] for _ in instances]
    for index, (cell_type, name, pins, line) in enumerate(instances):
        for pin, nets in pins.items():
            if cells[cell_type]["pins"][pin]["direction"] == "output":
                output_nets[index].extend(nets)
            else:
                input_nets[index].extend(nets)

    # Backward walk, level by level: a cell at level k drives a cell of level
    # k-1 or, at level 1, an endpoint pin. Its group is the smallest name of
    # the groups at that level; 'tied' collects the blocks of all of them.
    def block_of_label(group):
        found = block_of_group(group)
        return found if found is not None else ("?", group)

    label = {}
    tied = {}
    by_control = set()
    for roles in (("data",), ("clock", "reset", "test")):
        frontier = {}
        for net, sinks in loads.items():
            source = driver[net]
            if source[0] != "cell" or not is_walked(source[1]) or source[1] in label:
                continue
            for sink in sinks:
                if sink[2] in roles or (sink[0] == "port" and "data" in roles):
                    if sink[0] == "cell" and is_walked(sink[1]):
                        continue
                    group = endpoint_group(sink)
                    entry = frontier.setdefault(source[1], [group, set()])
                    entry[0] = min(entry[0], group)
                    entry[1].add(block_of_label(group))
        while frontier:
            for index, (group, blocks) in frontier.items():
                label[index] = group
                tied[index] = blocks
            if "data" not in roles:
                by_control.update(frontier)
            following = {}
            for index, (group, blocks) in frontier.items():
                for net in input_nets[index]:
                    source = driver[net]
                    if source[0] != "cell":
                        continue
                    previous = source[1]
                    if not is_walked(previous) or previous in label:
                        continue
                    entry = following.setdefault(previous, [group, set()])
                    entry[0] = min(entry[0], group)
                    entry[1].update(blocks)
            frontier = following

    # Blocks whose data cones hold each cell, at any depth, in reverse
    # topological order; a combinational loop is a fault
    cone_blocks = {}
    fanout_cells = {}
    waiting = {}
    for index in range(len(instances)):
        if not is_walked(index):
            continue
        direct = set()
        inner = set()
        for net in output_nets[index]:
            for sink in loads[net]:
                if sink[0] == "cell" and is_walked(sink[1]):
                    inner.add(sink[1])
                elif sink[2] == "data" or sink[0] == "port":
                    direct.add(block_of_label(endpoint_group(sink)))
        cone_blocks[index] = direct
        fanout_cells[index] = inner
        waiting[index] = len(inner)
    fanin_cells = defaultdict(list)
    for index, inner in fanout_cells.items():
        for other in inner:
            fanin_cells[other].append(index)
    ready = [i for i, count in waiting.items() if count == 0]
    done = 0
    while ready:
        index = ready.pop()
        done += 1
        for previous in fanin_cells[index]:
            cone_blocks[previous] |= cone_blocks[index]
            waiting[previous] -= 1
            if waiting[previous] == 0:
                ready.append(previous)
    if done != len(waiting):
        raise ParseError(f"{len(waiting) - done} combinational cells lie on or before a loop")

    # stage 16: combinational fan-out of the stage 15 data registers, less
    # that of the start registers
    def fan_out(pattern):
        reached = set()
        stack = [i for i, k in enumerate(kinds) if k == "register" and re.search(pattern, group_of(instances[i][1]))]
        starts = list(stack)
        while stack:
            index = stack.pop()
            for net in output_nets[index]:
                for sink in loads[net]:
                    if sink[0] == "cell" and kinds[sink[1]] in ("logic", "buffer", "inverter") and sink[1] not in reached:
                        reached.add(sink[1])
                        stack.append(sink[1])
        return reached, len(starts)

    stage16, sources16 = fan_out(STAGE16_SOURCES)
    start_cone, sources_start = fan_out(STAGE16_EXCLUDE)
    if sources16 == 0 or sources_start == 0:
        raise ParseError("stage 16: no stage 15 or start registers found")
    stage16 -= start_cone

    for index in range(len(instances)):
        if block[index] is not None:
            continue
        if index in stage16:
            block[index] = STAGE16_BLOCK
            continue
        if index in by_control:
            block[index] = CONTROL_BLOCK
            continue
        if index in label:
            found = block_of_group(label[index])
            if found is None:
                unmatched.append(f"{instances[index][1]} (group {label[index]})")
            block[index] = found

    unassigned = [instances[i][1] for i in range(len(instances)) if block[i] is None]
    if unmatched:
        raise ParseError(f"{len(unmatched)} names match no block, such as {unmatched[:5]}")
    if unassigned:
        raise ParseError(f"{len(unassigned)} instances unassigned, such as {unassigned[:5]}")

    return {"cells": cells, "module": module, "instances": instances, "kinds": kinds,
            "block": block, "label": label, "by_control": by_control, "by_name": by_name,
            "tied": tied, "cone_blocks": cone_blocks,
            "stage16": stage16, "driver": driver, "loads": loads,
            "input_nets": input_nets, "output_nets": output_nets}


def main(argv):
    args = list(argv)
    counts_path = None
    if "--counts" in args:
        index = args.index("--counts")
        counts_path = args[index + 1]
        del args[index:index + 2]
    if len(args) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    netlist_path, liberty_paths = args[0], args[1:]
    result = analyze(netlist_path, liberty_paths)
    cells = result["cells"]
    module = result["module"]
    instances = result["instances"]
    kinds = result["kinds"]
    block = result["block"]
    label = result["label"]
    by_control = result["by_control"]
    by_name = result["by_name"]

    # table
    table = defaultdict(lambda: {"cells": 0, "area": Decimal(0), "register": 0, "buffer": 0, "inverter": 0})
    macros = defaultdict(lambda: {"cells": 0, "area": Decimal(0)})
    totals = {"cells": 0, "area": Decimal(0)}
    categories = defaultdict(int)
    for index, (cell_type, name, pins, line) in enumerate(instances):
        area = cells[cell_type]["area"]
        if area is None:
            raise ParseError(f"cell {cell_type} has no area")
        totals["cells"] += 1
        totals["area"] += area
        kind = kinds[index]
        categories[kind] += 1
        if kind == "macro":
            entry = macros[block[index][0]]
            entry["cells"] += 1
            entry["area"] += area
            continue
        entry = table[block[index]]
        entry["cells"] += 1
        entry["area"] += area
        if kind in entry:
            entry[kind] += 1

    std_cells = sum(e["cells"] for e in table.values())
    std_area = sum((e["area"] for e in table.values()), Decimal(0))
    macro_cells = sum(e["cells"] for e in macros.values())
    macro_area = sum((e["area"] for e in macros.values()), Decimal(0))
    print(f"Netlist {netlist_path}: module {module}, {len(instances)} instances, area {totals['area']:.3f} um2")
    print()
    header = (f"{'unit / block':42} {'cells':>6} {'%':>5} {'area um2':>10} {'%':>5} "
              f"{'regs':>5} {'bufs':>5} {'invs':>5}")
    rule = "-" * len(header)
    print(header)
    print(rule)
    unknown_units = {u for (u, _b) in table} - set(UNITS)
    if unknown_units:
        raise ParseError(f"units not in the report order: {sorted(unknown_units)}")
    unit_area = defaultdict(Decimal)
    for (unit, _b), entry in table.items():
        unit_area[unit] += entry["area"]
    for unit in sorted(UNITS, key=lambda u: -unit_area[u]):
        rows = sorted(((b, e) for (u, b), e in table.items() if u == unit), key=lambda r: -r[1]["area"])
        if not rows:
            continue
        sum_cells = sum(e["cells"] for _b, e in rows)
        sum_area = sum((e["area"] for _b, e in rows), Decimal(0))
        print(line_of(unit, {"cells": sum_cells, "area": sum_area,
                             "register": sum(e["register"] for _b, e in rows),
                             "buffer": sum(e["buffer"] for _b, e in rows),
                             "inverter": sum(e["inverter"] for _b, e in rows)}, std_cells, std_area))
        for blk, entry in rows:
            print(line_of("  " + blk, entry, std_cells, std_area))
    print(rule)
    print(line_of("standard cells", {"cells": std_cells, "area": std_area,
                                     "register": sum(e["register"] for e in table.values()),
                                     "buffer": sum(e["buffer"] for e in table.values()),
                                     "inverter": sum(e["inverter"] for e in table.values())}, std_cells, std_area))
    for unit, entry in sorted(macros.items()):
        print(f"{'SRAM macros, ' + unit:42} {entry['cells']:6d} {'':5} {entry['area']:10.1f}")
    print(f"{'all instances':42} {std_cells + macro_cells:6d} {'':5} {std_area + macro_area:10.1f}")
    print()
    print("categories: " + ", ".join(f"{k} {v}" for k, v in sorted(categories.items())))
    walked = [i for i, k in enumerate(kinds) if k in ("logic", "buffer", "inverter")]
    counted = defaultdict(int)
    shared = {"cells": 0, "area": Decimal(0)}
    tie = {"cells": 0, "area": Decimal(0)}
    for index in walked:
        area = cells[instances[index][0]]["area"]
        if index in by_name:
            counted["by name"] += 1
        elif block[index] == STAGE16_BLOCK:
            counted["stage 16 rule"] += 1
        elif index in by_control:
            counted["reaching only clock, reset or test pins"] += 1
        else:
            counted["nearest group from data pins"] += 1
            if len(result["cone_blocks"][index]) > 1:
                shared["cells"] += 1
                shared["area"] += area
            if len(result["tied"][index]) > 1:
                tie["cells"] += 1
                tie["area"] += area
    print(f"combinational cells {len(walked)}: " + ", ".join(f"{k} {v}" for k, v in sorted(counted.items())))
    print(f"of those by nearest group: {shared['cells']} cells ({shared['area']:.1f} um2) lie in the data cones "
          f"of more than one block; {tie['cells']} cells ({tie['area']:.1f} um2) have groups of more than one "
          f"block at the nearest depth, decided by name")

    failures = []
    if std_cells + macro_cells != totals["cells"] or std_area + macro_area != totals["area"]:
        failures.append("block totals differ from the netlist totals")
    if counts_path:
        expected = {}
        with open(counts_path) as handle:
            for text_line in handle:
                parts = text_line.split()
                if len(parts) == 2:
                    expected[parts[0]] = parts[1]
        mine = {"macros": categories["macro"], "registers": categories["register"],
                "clock_gates": categories["clock_gate"], "ties": categories["tie"],
                "buffers": categories["buffer"], "inverters": categories["inverter"],
                "logic": categories["logic"], "all": totals["cells"]}
        for key, value in mine.items():
            if key not in expected:
                failures.append(f"{counts_path}: no '{key}' line")
            elif int(expected[key]) != value:
                failures.append(f"{key}: {value} here, {expected[key]} in {counts_path}")
        # the synthesis report sums areas in floating point and rounds them
        if "area_um2" in expected and abs(Decimal(expected["area_um2"]) - totals["area"]) > Decimal("0.1"):
            failures.append(f"area {totals['area']} here, {expected['area_um2']} in {counts_path}")
        print(f"category counts checked against {counts_path}")
    if failures:
        for failure in failures:
            print("FAIL: " + failure, file=sys.stderr)
        return 1
    print(f"PASS: blocks add up to {totals['cells']} instances and {totals['area']:.3f} um2")
    return 0


def expand(bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def line_of(title, entry, std_cells, std_area):
    cell_share = 100 * entry["cells"] / std_cells if std_cells else 0
    area_share = 100 * entry["area"] / std_area if std_area else 0
    return (f"{title:42} {entry['cells']:6d} {cell_share:5.1f} {entry['area']:10.1f} {area_share:5.1f} "
            f"{entry['register']:5d} {entry['buffer']:5d} {entry['inverter']:5d}")


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (ParseError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
