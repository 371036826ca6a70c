#!/usr/bin/env python3
# Writes flow/layer_rc.tcl: per-layer wire values for the flow's estimates at
# each corner, fitted by least squares to sign-off's extraction of a routed
# layout. Usage: fit_layer_rc.py ROUTED.def TYPICAL.spef OUT.tcl LABEL
import re
import sys
import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def read_def(path):
    dbu = None
    nets = {}
    in_nets = False
    name = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)")
    with open(path) as handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = {"len": dict.fromkeys(LAYERS, 0.0), "via": dict.fromkeys(VIAS, 0), "special": False}
                continue
            if name is None:
                continue
            if "+ USE CLOCK" in stripped or "+ USE POWER" in stripped or "+ USE GROUND" in stripped:
                nets[name]["special"] = True
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not match:
                continue
            layer, rest = match.groups()
            if "RECT" in rest or layer not in LAYERS:
                continue
            points = point.findall(rest)
            tail = rest.rstrip(" ;").split()[-1]
            if len(points) == 1 and not tail.endswith(")"):
                for via in VIAS:
                    if tail.startswith(via):
                        nets[name]["via"][via] += 1
                continue
            x0, y0 = points[0]
            x0, y0 = float(x0), float(y0)
            for px, py in points[1:]:
                x1 = x0 if px == "*" else float(px)
                y1 = y0 if py == "*" else float(py)
                nets[name]["len"][layer] += (abs(x1 - x0) + abs(y1 - y0)) / dbu
                x0, y0 = x1, y1
    return nets


def read_spef(path):
    names = {}
    total = {}
    resistance = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_unit = float(line.split()[1])
            elif line.startswith("*") and line[1:2].isdigit() and current is None and " " in line and not line.startswith("*D_NET"):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                _, index, cap = line.split()
                current = names.get(index, index)
                total[current] = float(cap) * c_unit
                resistance[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                resistance[current] += float(line.split()[3])
    return total, resistance


# Sign-off scales extracted capacitance by corner (C_UNIT of its SPEFs) and
# keeps resistance; the flow's corners follow it
CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
TOP_VIAS = {"TopVia1": 4.0, "TopVia2": 2.2}
SHORTEST_UM = 30.0


def main():
    def_path, spef_path, out_path, label = sys.argv[1:5]
    nets = read_def(def_path)
    total, resistance = read_spef(spef_path)
    rows_c, rows_r, caps, ress = [], [], [], []
    for name, net in nets.items():
        if net["special"] or name not in total:
            continue
        if sum(net["len"].values()) < SHORTEST_UM:
            continue
        rows_c.append([net["len"][layer] for layer in LAYERS])
        rows_r.append([net["len"][layer] for layer in LAYERS] + [net["via"][via] for via in VIAS])
        caps.append(total[name])
        ress.append(resistance[name])
    if len(caps) < 1000:
        sys.exit(f"fit_layer_rc: only {len(caps)} routed nets matched the SPEF")
    a_c = np.array(rows_c)
    a_r = np.array(rows_r)
    c_fit, *_ = np.linalg.lstsq(a_c, np.array(caps), rcond=None)
    r_fit, *_ = np.linalg.lstsq(a_r, np.array(ress), rcond=None)
    if (c_fit <= 0).any() or (r_fit <= 0).any():
        sys.exit(f"fit_layer_rc: a fitted value is not positive: {c_fit} {r_fit}")
    c_error = np.abs(a_c @ c_fit - caps) / caps
    r_error = np.abs(a_r @ r_fit - ress) / np.maximum(ress, 1e-9)

    # Wires of unknown layer (placement): weighted by routed length on Metal2 to Metal5
    signal = slice(1, len(LAYERS))
    weights = a_c[:, signal].sum(axis=0)
    wire_c = float((c_fit[signal] * weights).sum() / weights.sum())
    wire_r = float((r_fit[signal] * weights).sum() / weights.sum())

    lines = [
        "# Wire values for the flow's estimates, per corner (pF/um and kohm/um,",
        "# kohm per via cut). Generated by scripts/fit_layer_rc.py; do not edit.",
        f"# Fitted to sign-off's typical extraction of {label}:",
        f"# {len(caps)} signal nets of {SHORTEST_UM:.0f} um or more, capacitance within"
        f" {np.median(c_error) * 100:.1f}% (median) and {np.percentile(c_error, 90) * 100:.1f}% (90th),",
        f"# resistance within {np.median(r_error) * 100:.1f}% and {np.percentile(r_error, 90) * 100:.1f}%.",
    ]
    lines.append("")
    lines.append("# A session of one corner, such as the views', sets that corner alone")
    lines.append("set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]")
    for corner, scale in CORNER_SCALE.items():
        lines.append("")
        lines.append(f"# {corner}: capacitance x {scale}")
        lines.append(f"if {{\"{corner}\" in $corners}} {{")
        for index, layer in enumerate(LAYERS):
            lines.append(f"    set_layer_rc -corner {corner} -layer {layer} -resistance {r_fit[index] / 1e3:.5e}"
                         f" -capacitance {c_fit[index] * scale:.5e}")
        for index, via in enumerate(VIAS):
            lines.append(f"    set_layer_rc -corner {corner} -via {via} -resistance {r_fit[len(LAYERS) + index] / 1e3:.5e}")
        for via, ohms in TOP_VIAS.items():
            lines.append(f"    set_layer_rc -corner {corner} -via {via} -resistance {ohms / 1e3:.5e}")
        lines.append(f"    set_wire_rc -corner {corner} -signal -resistance {wire_r / 1e3:.5e} -capacitance {wire_c * scale:.5e}")
        lines.append(f"    set_wire_rc -corner {corner} -clock -resistance {wire_r / 1e3:.5e} -capacitance {wire_c * scale:.5e}")
        lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit_layer_rc: {len(caps)} nets, wrote {out_path}")


main()
