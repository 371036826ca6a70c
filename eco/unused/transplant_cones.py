#!/usr/bin/env python3
"""Copy the fan-in cones of named registers from one flat gate-level netlist
into another, and remove the gates that this leaves without a load.

    eco/unused/transplant_cones.py --from DONOR.v --into TARGET.v --registers LIST
        --lib LIBERTY [--lib LIBERTY ...] --out OUT.v --map MAP.tsv

Both netlists are flat and built from the same RTL registers, under the same
instance names. For each register of LIST (one pattern a line, * the only
wildcard, # a comment), the combinational cone before its D pin is read in
DONOR back to its leaves: outputs of flip-flops, latches, clock gates and
macros, and input ports. The cone's gates and inner nets are copied into
TARGET under names that begin with "bc." (the map lists each), its leaves
join the nets that the same instance pins drive in TARGET, and the
register's D pin in TARGET is moved to the copied cone. Gates of TARGET's
old cones that no longer drive anything are removed.

Stepping B uses it to give its synthesized netlist the base synthesis's
forms of operators whose RTL stepping B leaves as it was, so that the
layout's ECO can be proved against it. The script stops on a pattern that
matches no register, a register that one netlist lacks, a leaf that
TARGET does not drive, a cell that the Liberty does not describe, or a
statement that it cannot read.
"""

import argparse
import fnmatch
import re
import sys


def stop(message):
    print(f"transplant_cones: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty: cell names, pin directions, and which cells hold state

def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            stop(f"cannot read {path}: {error}")
        starts = [m for m in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        if not starts:
            stop(f"{path} describes no cell")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'^\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)direction\s*:\s*"?(\w+)"?', body, re.M | re.S):
                pins[pin.group(2)] = pin.group(4)
            state = re.search(r'^\s*(ff|latch|ff_bank|latch_bank|memory|statetable)\s*\(', body, re.M) is not None
            state = state or "clock_gating_integrated_cell" in body
            cells[match.group(1)] = {"pins": pins, "state": state}
    return cells


# Netlist: instances as (cell, name, {pin: [net, ...]}) with their text

TOKEN = re.compile(r'\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?')


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            stop(f"unread connection {expression[:60]}")
        expression = expression[1:-1]
    nets = []
    for part in expression.split(","):
        part = part.strip()
        if not part:
            continue
        if part.startswith("\\"):
            nets.append(part.split()[0])
        elif re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", part):
            nets.append(part)
        else:
            stop(f"unread connection {part[:60]}")
    return nets


def read_netlist(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    head = []
    wires = []
    instances = []
    tail = []
    index = 0
    # module header and declarations
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if re.match(r"^wire\s", stripped):
            match = re.fullmatch(r"wire\s+(\\\S+|[A-Za-z_][\w$]*)\s*;", stripped)
            if match is None:
                stop(f"{path}:{index + 1}: unread declaration {stripped[:60]}")
            wires.append(match.group(1).strip())
            index += 1
            continue
        if re.match(r"^[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", stripped):
            break
        head.append(line)
        index += 1
    # instances
    while index < len(lines):
        stripped = lines[index].strip()
        if stripped == "endmodule":
            tail = lines[index:]
            break
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", stripped)
        if match is None:
            stop(f"{path}:{index + 1}: unread statement {stripped[:60]}")
        cell = match.group(1)
        name = match.group(2)
        body = []
        index += 1
        while index < len(lines) and lines[index].strip() != ");":
            body.append(lines[index])
            index += 1
        if index == len(lines):
            stop(f"{path}: instance {name} has no end")
        index += 1
        pins = {}
        for text in " ".join(body).split("),"):
            text = text.strip()
            if text.endswith(")"):
                text = text[:-1]
            pin = re.match(r"^\.([\w$]+)\((.*)$", text, re.S)
            if pin is None:
                stop(f"{path}: unread pin of {name}: {text[:60]}")
            pins[pin.group(1)] = net_list(pin.group(2)) if pin.group(2).strip() else []
        instances.append({"cell": cell, "name": name, "pins": pins})
    if not tail:
        stop(f"{path} has no endmodule")
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", "\n".join(head), re.M):
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{match.group(5)}[{bit}]"] = match.group(1)
        else:
            ports[match.group(5)] = match.group(1)
    return {"head": head, "wires": wires, "instances": instances, "tail": tail, "ports": ports}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def index_netlist(netlist, cells, path):
    drivers = {}
    loads = {}
    by_name = {}
    for inst in netlist["instances"]:
        if inst["cell"] not in cells:
            stop(f"{path}: cell {inst['cell']} of {inst['name']} is in no Liberty given")
        by_name[plain(inst["name"])] = inst
        directions = cells[inst["cell"]]["pins"]
        for pin, nets in inst["pins"].items():
            if pin not in directions:
                stop(f"{path}: {inst['cell']} has no pin {pin} ({inst['name']})")
            for bit, net in enumerate(nets):
                if directions[pin] == "output":
                    if net in drivers:
                        stop(f"{path}: net {net} has two drivers")
                    drivers[net] = (inst, pin, bit, len(nets))
                else:
                    loads.setdefault(net, []).append((inst, pin))
    return drivers, loads, by_name


def cone(start_net, drivers, cells, ports):
    """Gates of the combinational cone before start_net, and its leaf nets."""
    gates = []
    seen = set()
    leaves = set()
    stack = [start_net]
    while stack:
        net = stack.pop()
        if net in drivers:
            inst = drivers[net][0]
            if cells[inst["cell"]]["state"] or any(
                    cells[inst["cell"]]["pins"][p] == "output" and len(n) > 1 for p, n in inst["pins"].items()):
                leaves.add(net)
                continue
            if id(inst) in seen:
                continue
            seen.add(id(inst))
            gates.append(inst)
            directions = cells[inst["cell"]]["pins"]
            for pin, nets in inst["pins"].items():
                if directions[pin] != "output":
                    stack.extend(nets)
        elif ports.get(net) == "input":
            leaves.add(net)
        else:
            stop(f"net {net} in a cone has no driver")
    return gates, leaves


def kind(cell):
    """A cell's function: its name without the drive strength."""
    return re.sub(r"_\d+$", "", cell)


def new_name(name):
    if name.startswith("\\"):
        return "\\bc." + name[1:]
    return "\\bc." + name


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--from", dest="donor", required=True)
    parser.add_argument("--into", dest="target", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    patterns = []
    for line in open(args.registers):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    if not patterns:
        stop(f"{args.registers} names no register")

    donor = read_netlist(args.donor)
    target = read_netlist(args.target)
    donor_drivers, _, donor_names = index_netlist(donor, cells, args.donor)
    target_drivers, target_loads, target_names = index_netlist(target, cells, args.target)

    registers = []
    for pattern in patterns:
        found = sorted(name for name, inst in donor_names.items()
                       if cells[inst["cell"]]["state"] and "D" in inst["pins"]
                       and fnmatch.fnmatchcase(name.split("$")[0], pattern.replace("[", "[[]")))
        if not found:
            stop(f"pattern {pattern} matches no register of {args.donor}")
        registers.extend(found)
    for name in registers:
        if name not in target_names:
            stop(f"register {name} is not in {args.target}")
        if kind(target_names[name]["cell"]) != kind(donor_names[name]["cell"]):
            stop(f"register {name} is {donor_names[name]['cell']} in one netlist and {target_names[name]['cell']} in the other")

    # the donor's cones, each gate once
    copied = {}
    leaves = set()
    roots = {}
    for name in registers:
        d_net = donor_names[name]["pins"]["D"][0]
        gates, cone_leaves = cone(d_net, donor_drivers, cells, donor["ports"])
        for gate in gates:
            copied[plain(gate["name"])] = gate
        leaves |= cone_leaves
        roots[name] = d_net

    # leaves: the net that the same instance pin drives in the target
    leaf_map = {}
    for net in leaves:
        if net in donor_drivers:
            inst, pin, bit, width = donor_drivers[net]
            other = target_names.get(plain(inst["name"]))
            if other is None or kind(other["cell"]) != kind(inst["cell"]):
                stop(f"leaf {net} ({inst['name']}/{pin}) has no twin in {args.target}")
            leaf_map[net] = other["pins"][pin][bit]
        else:
            if target["ports"].get(net) != "input":
                stop(f"input port {net} is not in {args.target}")
            leaf_map[net] = net

    def mapped(net):
        if net in leaf_map:
            return leaf_map[net]
        return new_name(net)

    # the target's old cones, to be swept once their registers move
    old_gates = {}
    for name in registers:
        gates, _ = cone(target_names[name]["pins"]["D"][0], target_drivers, cells, target["ports"])
        for gate in gates:
            old_gates[id(gate)] = gate

    for name in registers:
        target_names[name]["pins"]["D"] = [mapped(roots[name])]

    # loads left on each net once the registers have moved
    load_count = {}
    for inst in target["instances"]:
        directions = cells[inst["cell"]]["pins"]
        for pin, nets in inst["pins"].items():
            if directions[pin] != "output":
                for net in nets:
                    load_count[net] = load_count.get(net, 0) + 1
    removed = set()
    changed = True
    while changed:
        changed = False
        for key, gate in old_gates.items():
            if key in removed:
                continue
            directions = cells[gate["cell"]]["pins"]
            outputs = [n for p, ns in gate["pins"].items() if directions[p] == "output" for n in ns]
            if all(load_count.get(n, 0) == 0 and n not in target["ports"] for n in outputs):
                removed.add(key)
                changed = True
                for pin, nets in gate["pins"].items():
                    if directions[pin] != "output":
                        for net in nets:
                            load_count[net] -= 1

    # output: the target without the removed gates, then the copied cone
    used = set()
    for inst in target["instances"]:
        if id(inst) in removed:
            continue
        for nets in inst["pins"].values():
            used.update(nets)
    declared = set(target["wires"]) | set(target["ports"])
    new_nets = set()
    for gate in copied.values():
        for nets in gate["pins"].values():
            for net in nets:
                if mapped(net) not in declared:
                    new_nets.add(mapped(net))
    for name in registers:
        if target_names[name]["pins"]["D"][0] not in declared:
            new_nets.add(target_names[name]["pins"]["D"][0])

    def write_instance(cell, name, pins):
        text = [f"  {cell} {name} ("]
        entries = []
        for pin, nets in pins.items():
            if len(nets) == 1:
                value = nets[0] + (" " if nets[0].startswith("\\") else "")
            else:
                value = "{ " + ", ".join(n + (" " if n.startswith("\\") else "") for n in nets) + " }"
            entries.append(f"    .{pin}({value})")
        text.append(",\n".join(entries))
        text.append("  );")
        return "\n".join(text)

    out = []
    out.append(f"/* generated by eco/unused/transplant_cones.py: {args.target} with the cones of "
               f"{len(registers)} registers of {args.registers} from {args.donor} */")
    out.extend(line for line in target["head"] if not line.startswith("/*"))
    for wire in target["wires"]:
        if wire in used or wire in target["ports"]:
            out.append(f"  wire {wire}{' ' if wire.startswith(chr(92)) else ''};")
    for net in sorted(new_nets):
        out.append(f"  wire {net} ;")
    for inst in target["instances"]:
        if id(inst) not in removed:
            out.append(write_instance(inst["cell"], inst["name"], inst["pins"]))
    for name in sorted(copied):
        gate = copied[name]
        out.append(write_instance(gate["cell"], new_name(gate["name"]),
                                  {pin: [mapped(n) for n in nets] for pin, nets in gate["pins"].items()}))
    out.extend(target["tail"])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    with open(args.map, "w") as handle:
        handle.write("# generated by eco/unused/transplant_cones.py\n")
        handle.write("# kind\tname\tfrom\n")
        for name in registers:
            handle.write(f"register\t{name}\t{args.donor}\n")
        for name in sorted(copied):
            handle.write(f"copied\t{new_name(copied[name]['name'])}\t{name}\n")
        for key in sorted(removed, key=lambda k: plain(old_gates[k]["name"])):
            handle.write(f"removed\t{old_gates[key]['name']}\t{args.target}\n")
    print(f"transplant_cones: {len(registers)} registers, {len(copied)} gates copied, "
          f"{len(removed)} of {len(old_gates)} gates of the old cones removed, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
