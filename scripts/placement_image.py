# Placed view of a finished layout for the README: SRAMs, cells by unit, TopMetal1 straps.
# Run with the Python that has the klayout module, from the repository root:
#   DEF_FILE=.../6_final.def COMMIT=abc1234 OUT=placement.png $PYTHON_EXE scripts/placement_image.py
import collections
import os
import re
import sys

import klayout.db as db

from layout_view import SRAM_MASTER, instance_box, save_view, sram_labels

def_file = os.environ["DEF_FILE"]
commit = os.environ["COMMIT"]
out_file = os.environ["OUT"]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ["PDK_ROOT"]
stdcell_lef = f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
sram_lef_dir = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Units, in legend order
units = [
    ("input", "input", "#e8a200"),
    ("lane", "lane", "#1f5fbf"),
    ("solver", "solver", "#c62828"),
    ("bankrd", "bank read", "#2e9e4f"),
    ("output", "output", "#8e44ad"),
    ("regs", "registers, AXI", "#00a5b5"),
    ("smp_pipe", "sample pass-through", "#e754a8"),
    ("spare", "spare cells", "#111111"),
    ("neutral", "clock tree, repair, other", "#a8a8a8"),
]
unit_of_module = {
    "u_input": "input",
    "u_lane": "lane",
    "u_solver": "solver",
    "u_bankrd": "bankrd",
    "u_output": "output",
    "u_regs": "regs",
    "u_axil": "regs",
    "u_smp_pipe": "smp_pipe",
}
flow_cell_name = re.compile(
    r"^(clkbuf|clkload|sram_clock|clk_cfg_balance|rebuffer|load_slew|fanout|hold|"
    r"input|output|split|wire|max_length|port_buffer)"
)
module_name = re.compile(r"^(u_[a-z_]+?)(_\d+)?[./]")

# Load pins whose driver stays out of the unit: clocks, scan, reset
skipped_pins = {"CLK", "SCD", "SCE", "RESET_B", "A_CLK", "A_BIST_CLK"}


def read_lef(path, sizes, directions):
    macro = None
    pin = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO" or (words[0] == "SITE" and macro is None):
                macro = words[1]
                directions[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None


# DEF: die, rows, components, straps and net connections
die = None
dbu = 1000
rows = []
components = {}
straps = []
net_pins = []
section = None
statement = None
complete = False
with open(def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                step = words.index("STEP")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[step + 1])))
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                complete = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue

        if section == "COMPONENTS":
            if words[0] == "-":
                statement = words
            else:
                statement += words
            if statement[-1] == ";":
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("(")
                    components[statement[1]] = (statement[2], int(statement[at + 1]),
                                                int(statement[at + 2]), statement[at + 4])
                statement = None
        elif section == "SPECIALNETS":
            if "TopMetal1" in words and "STRIPE" in words:
                points = [index for index, word in enumerate(words) if word == "("]
                if len(points) == 2:
                    x1, y1 = int(words[points[0] + 1]), int(words[points[0] + 2])
                    x2 = words[points[1] + 1]
                    y2 = words[points[1] + 2]
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    straps.append((x1, y1, x2, y2))
        elif section == "NETS":
            if words[0] == "-":
                statement = {"clock": False, "pins": [], "open": True}
                net_pins.append(statement)
                line = line.split("-", 1)[1]
            if statement is None:
                continue
            if statement["open"]:
                head, plus, tail = line.partition("+")
                statement["pins"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if plus:
                    statement["open"] = False
                    line = plus + tail
            if "USE CLOCK" in line:
                statement["clock"] = True

if not complete or die is None or not components or not straps:
    sys.exit(f"placement_image: {def_file} is cut short or has no DIEAREA, COMPONENTS or TopMetal1 straps")

sizes = {}
directions = {}
read_lef(stdcell_lef, sizes, directions)
for master in sorted({master for master, *_ in components.values() if SRAM_MASTER.match(master)}):
    read_lef(f"{sram_lef_dir}/{master}.lef", sizes, directions)
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    sys.exit(f"placement_image: no LEF size for {', '.join(missing)}")

# Kind of every instance, from its master and name
try:
    macro_labels = sram_labels(components)
except ValueError as error:
    sys.exit(f"placement_image: {error}")
kind = {}
for name, (master, x, y, orientation) in components.items():
    plain = name.replace("\\", "")
    if name in macro_labels:
        kind[name] = "macro"
    elif re.match(r"sg13g2_(fill|decap)", master):
        kind[name] = "fill"
    elif plain.startswith("spare_"):
        kind[name] = "spare"
    elif flow_cell_name.match(plain) or re.match(r"sg13g2_(dlygate|antenna)", master):
        kind[name] = "neutral"
    elif module_name.match(plain):
        kind[name] = unit_of_module.get(module_name.match(plain).group(1), "neutral")
    else:
        kind[name] = "unnamed"

# Synthesis keeps the names of registers only. An unnamed cell takes the
# unit of the registers and SRAMs that it feeds, nearest first; one that
# feeds none (logic before an output port) takes the unit of its drivers.
driver_of = {}
loads_of = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
for index, net in enumerate(net_pins):
    if net["clock"]:
        continue
    for instance, pin in net["pins"]:
        if instance == "PIN" or instance not in components:
            continue
        master = components[instance][0]
        base = re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))
        direction = directions.get(master, {}).get(base)
        if direction == "OUTPUT":
            driver_of[index] = instance
            outputs_of[instance].append(index)
        elif direction == "INPUT" and base not in skipped_pins:
            loads_of[index].append(instance)
            inputs_of[instance].append(index)

unit_rank = {unit: rank for rank, (unit, _, _) in enumerate(units)}
label = {}
for name, cell_kind in kind.items():
    if cell_kind == "macro":
        label[name] = "bankrd" if macro_labels[name].startswith("B") else "input"
    elif cell_kind in unit_of_module.values():
        label[name] = cell_kind
traversable = {name for name, cell_kind in kind.items() if cell_kind in ("unnamed", "neutral")}


def propagate(frontier, step):
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name, unit in frontier.items():
            for neighbour in step(name):
                if neighbour in traversable and neighbour not in label:
                    votes[neighbour][unit] += 1
        frontier = {}
        for name, count in votes.items():
            unit = min(count, key=lambda unit: (-count[unit], unit_rank[unit]))
            label[name] = unit
            frontier[name] = unit


def drivers(name):
    return [driver_of[net] for net in inputs_of[name] if net in driver_of]


def loads(name):
    return [load for net in outputs_of[name] for load in loads_of[net]]


unnamed = [name for name, cell_kind in kind.items() if cell_kind == "unnamed"]
propagate(dict(label), drivers)
by_fanout = sum(1 for name in unnamed if name in label)
propagate(dict(label), loads)
by_fanin = sum(1 for name in unnamed if name in label) - by_fanout
print(f"placement_image: {len(components)} instances, {len(unnamed)} unnamed logic cells: "
      f"{by_fanout} take the unit of the cells they feed, {by_fanin} that of their drivers, "
      f"{len(unnamed) - by_fanout - by_fanin} none (drawn neutral)")

colour_group = {}
for name, cell_kind in kind.items():
    if cell_kind == "unnamed":
        colour_group[name] = label.get(name, "neutral")
    elif cell_kind not in ("fill", "macro"):
        colour_group[name] = cell_kind
group_counts = collections.Counter(colour_group.values())
print("placement_image: cells by colour: " + ", ".join(f"{unit} {group_counts[unit]}" for unit, _, _ in units))


# Drawing, in database units; one pixel is about 2 um
def box_of(name):
    return instance_box(components[name], sizes, dbu)


layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("placement")
layer_styles = []


def new_layer(fill, frame, line_width=0):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((index, fill, frame, line_width, 0))
    return top.shapes(index)


image_width = 1200
margin = 12
die_box = db.Box(*die)
scale = die_box.width() / (image_width - 2 * margin)
line_pitch = round(24 * scale)
legend_top = die_box.bottom - round(14 * scale)
image_height = margin + round(die_box.height() / scale) + 14 + 3 * 24 + 4
view_box = db.Box(die_box.left - round(margin * scale), die_box.top + round(margin * scale) - round(image_height * scale),
                  die_box.right + round(margin * scale), die_box.top + round(margin * scale))

# Die and rows; fill cells are left out, so free rows show as the row colour
row_region = db.Region()
for site, x, y, count, step in rows:
    row_region.insert(db.Box(x, y, x + count * step, y + round(sizes[site][1] * dbu)))
new_layer("#ffffff", "#404040", 2).insert(die_box)
new_layer("#e6e6e6", "#e6e6e6").insert(row_region.merged())

# Cells by unit, spare clusters outlined
unit_shapes = {"neutral": new_layer(units[-1][2], units[-1][2])}
for unit, _, colour in units[:-2]:
    unit_shapes[unit] = new_layer(colour, colour)
spare_region = db.Region()
for name, group in colour_group.items():
    if group == "spare":
        spare_region.insert(box_of(name))
    else:
        unit_shapes[group].insert(box_of(name))
new_layer(units[-2][2], units[-2][2], 1).insert(spare_region.merged())

# TopMetal1 straps, one pixel wide whatever their width
strap_shapes = new_layer("#8c8c8c", "#8c8c8c")
half = round(scale / 2)
for x1, y1, x2, y2 in straps:
    if x1 == x2:
        strap_shapes.insert(db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    else:
        strap_shapes.insert(db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half))

# SRAMs over the straps, labelled
macro_shapes = new_layer("#d3dbe8", "#2b2b2b", 2)
label_shapes = new_layer("#1a1a1a", "#1a1a1a")
font = db.TextGenerator.default_generator()
for name, macro_label in macro_labels.items():
    box = box_of(name)
    macro_shapes.insert(box)
    glyphs = font.text(macro_label, layout.dbu, 32 * scale * layout.dbu / (font.height() * font.dbu()))
    label_shapes.insert(glyphs.moved(box.center() - glyphs.bbox().center()))

# Legend and caption; the view's own font is about 11 pixels a character
text_shapes = new_layer("#1a1a1a", "#1a1a1a")
note_shapes = new_layer("#606060", "#606060")
character = 10.9 * scale
swatch = round(15 * scale)
legend_lines = [units[:7], units[7:]]
for line, entries in enumerate(legend_lines):
    x = die_box.left
    y = legend_top - (line + 1) * line_pitch
    for unit, name, colour in entries:
        new_layer(colour, "#1a1a1a", 1).insert(db.Box(x, y + round(2 * scale), x + swatch, y + round(2 * scale) + swatch))
        text_shapes.insert(db.Text(name, x + swatch + round(7 * scale), y))
        x += swatch + round(7 * scale + len(name) * character + 26 * scale)
note_shapes.insert(db.Text("unnamed logic cells take the unit of the registers they feed", x, y))
shown_file = os.path.relpath(def_file) if not os.path.relpath(def_file).startswith("..") else def_file
text_shapes.insert(db.Text(f"Placed view of commit {commit}, {shown_file}", die_box.left, legend_top - 3 * line_pitch))

save_view(layout, layer_styles, out_file, image_width, image_height, view_box)
print(f"placement_image: wrote {out_file}, {image_width} x {image_height} pixels")
