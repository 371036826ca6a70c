# Routed view of a finished layout for the README and runs/: the signal
# routing by layer over the cells, the SRAMs labelled B0 to B7 and G, the
# supply straps as thin lines, and a detail window at a scale where single
# wires and cells can be told apart, with the global router's overflow cells
# outlined where a congestion report is given.
#
# Run with the Python that has the klayout module, from the repository root:
#   DEF_FILE=.../6_final.def COMMIT=abc1234 OUT=layout.png \
#   [DETAIL="x1 y1 x2 y2"] [CONGESTION=.../congestion.rpt] $PYTHON_EXE scripts/routed_image.py
#
# DETAIL is the window in micrometres; without it the picture has no detail.
import os
import re
import sys

import klayout.db as db

from layout_view import SRAM_MASTER, instance_box, save_view, sram_labels

def_file = os.environ["DEF_FILE"]
commit = os.environ["COMMIT"]
out_file = os.environ["OUT"]
detail_text = os.environ.get("DETAIL", "").split()
congestion_file = os.environ.get("CONGESTION", "")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pdk_root = os.environ["PDK_ROOT"]
tech_lef = f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
stdcell_lef = f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
sram_lef_dir = f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

# Routing layers, lowest first, with their colours in the picture
routing_layers = [
    ("Metal1", "#7f7f7f"),
    ("Metal2", "#1f5fbf"),
    ("Metal3", "#2e9e4f"),
    ("Metal4", "#e08a00"),
    ("Metal5", "#c62828"),
    ("TopMetal1", "#8e44ad"),
    ("TopMetal2", "#5d4037"),
]
clock_colour = "#000000"
strap_layers = ("Metal5", "TopMetal1", "TopMetal2")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"routed_image: {message}")


def lef_sizes(path, sizes):
    """Sizes of the macros and sites of a LEF file, in micrometres."""
    name = None
    properties = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[-1:] == ["PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif len(words) >= 2 and words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
            elif name is not None and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name is not None and words == ["END", name]:
                name = None


def lef_widths(path):
    """Default wire width of each routing layer, in micrometres."""
    widths = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer is not None and words[:1] == ["WIDTH"] and len(words) == 3 and words[2] == ";":
                widths.setdefault(layer, float(words[1]))
            elif words == ["END", layer]:
                layer = None
    return widths


def route_segments(text):
    """(layer, x1, y1, x2, y2) of every wire in a DEF route statement."""
    segments = []
    for part in re.split(r"\b(?:ROUTED|NEW)\s+", text)[1:]:
        words = part.split(None, 1)
        if len(words) < 2:
            continue
        layer, rest = words
        rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
        # a special route gives its width after the layer, then + SHAPE ...
        rest = re.sub(r"^\d+\s+(\+\s*SHAPE\s+\S+\s*)?", "", rest)
        last = None
        for match in point.finditer(rest):
            x, y = match.groups()
            if last is None:
                if "*" in (x, y):
                    fail(f"route starts with a '*' point: {part.strip()[:80]}")
                current = (int(x), int(y))
            else:
                current = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if current != last:
                    segments.append((layer, last[0], last[1], current[0], current[1]))
            last = current
    return segments


# DEF: die, components, straps, and the wires of each signal and clock net
die = None
dbu = None
components = {}
straps = []
signal_wires = []
clock_wires = []
section = None
statement = []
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
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[:2] == ["END", "DESIGN"]:
                complete = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if words[0] == "-":
            statement = [line]
        else:
            statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
            if match:
                name, master, x, y, orientation = match.groups()
                components[name] = (master, int(x), int(y), orientation)
        elif section == "SPECIALNETS":
            for layer, x1, y1, x2, y2 in route_segments(text):
                if layer in strap_layers:
                    straps.append((x1, y1, x2, y2))
        elif section == "NETS":
            wires = clock_wires if "USE CLOCK" in text else signal_wires
            wires += route_segments(text)

if not complete or die is None or dbu is None:
    fail(f"{def_file} is cut short or has no UNITS or DIEAREA")
if not components or not signal_wires or not clock_wires or not straps:
    fail(f"{def_file} has no placed components, signal or clock wires, or straps")

sizes = {}
lef_sizes(stdcell_lef, sizes)
for master in sorted({master for master, *_ in components.values() if SRAM_MASTER.match(master)}):
    lef_sizes(f"{sram_lef_dir}/{master}.lef", sizes)
missing = sorted({master for master, *_ in components.values() if master not in sizes})
if missing:
    fail(f"no LEF size for {', '.join(missing)}")
widths = lef_widths(tech_lef)
unknown = sorted({layer for layer, *_ in signal_wires + clock_wires if layer not in widths})
if unknown or any(layer not in widths for layer, _ in routing_layers):
    fail(f"no wire width in {tech_lef} for {', '.join(unknown) or 'a routing layer'}")
layer_names = [layer for layer, _ in routing_layers]
strays = sorted({layer for layer, *_ in signal_wires + clock_wires if layer not in layer_names})
if strays:
    fail(f"wires on layers that the picture does not draw: {', '.join(strays)}")


def box_of(name):
    return instance_box(components[name], sizes, dbu)


try:
    macro_labels = sram_labels(components)
except ValueError as error:
    fail(str(error))

# Overflow cells of the global router's congestion report
overflow_boxes = []
if congestion_file:
    with open(congestion_file) as report:
        for line in report:
            if line.strip().startswith("bbox"):
                numbers = re.findall(r"-?\d+\.?\d*", line)
                if len(numbers) < 4:
                    fail(f"unparsed line in {congestion_file}: {line.strip()}")
                overflow_boxes.append(db.Box(*(round(float(value) * dbu) for value in numbers[:4])))
    if not overflow_boxes:
        fail(f"{congestion_file} lists no congestion box")

# Drawing, in database units
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("routed")
layer_styles = []


def new_layer(fill, frame, line_width=0, dither=0):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((index, fill, frame, line_width, dither))
    return index


image_width = 1400
margin = 12
die_box = db.Box(*die)
scale = die_box.width() / (image_width - 2 * margin)
line_pitch = round(24 * scale)
font = db.TextGenerator.default_generator()

# Layers, drawn in this order: rows, cells, SRAMs, wires by layer, clock
# wires, straps, overflow cells, labels
die_layer = new_layer("#ffffff", "#404040", 2)
cell_layer = new_layer("#d9cfb8", "#b3a583")
sram_layer = new_layer("#eef1f6", "#2b2b2b", 2)
wire_layer = {layer: new_layer(colour, colour) for layer, colour in routing_layers}
clock_layer = new_layer(clock_colour, clock_colour)
strap_layer = new_layer("#606060", "#606060", 1, 1)
overflow_layer = new_layer("#ff00ff", "#ff00ff", 2, 1)
label_layer = new_layer("#1a1a1a", "#1a1a1a")
text_layer = new_layer("#1a1a1a", "#1a1a1a")


def wire_shape(x1, y1, x2, y2, width):
    return db.Path([db.Point(x1, y1), db.Point(x2, y2)], width, round(width / 2), round(width / 2))


def draw(cell, window, wire_scale):
    """Cells, SRAMs, wires and straps inside window; wires drawn at their width
    where wire_scale is 1, as lines of one pixel where it is 0."""
    shapes = {index: cell.shapes(index) for index, *_ in layer_styles}
    shapes[die_layer].insert(die_box & window)
    for name, (master, *_) in components.items():
        box = box_of(name)
        if not box.overlaps(window):
            continue
        if name in macro_labels:
            shapes[sram_layer].insert(box & window)
        elif not re.match(r"sg13g2_(fill|decap)", master):
            shapes[cell_layer].insert(box & window)
    for wires, layer_of in ((signal_wires, lambda layer: wire_layer[layer]), (clock_wires, lambda layer: clock_layer)):
        for layer, x1, y1, x2, y2 in wires:
            bounds = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if not bounds.enlarged(db.Vector(1, 1)).overlaps(window):
                continue
            width = round(widths[layer] * dbu) * wire_scale
            path = wire_shape(x1, y1, x2, y2, width)
            if wire_scale:
                for polygon in (db.Region(path.polygon()) & db.Region(window)).each():
                    shapes[layer_of(layer)].insert(polygon)
            else:
                shapes[layer_of(layer)].insert(path)
    for x1, y1, x2, y2 in straps:
        bounds = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        if bounds.enlarged(db.Vector(1, 1)).overlaps(window):
            # straps run straight, so the part inside the window is their bounds cut by it
            inside = bounds.enlarged(db.Vector(1, 1)) & window
            if x1 == x2:
                shapes[strap_layer].insert(wire_shape(x1, inside.bottom, x1, inside.top, 0))
            else:
                shapes[strap_layer].insert(wire_shape(inside.left, y1, inside.right, y1, 0))
    for box in overflow_boxes:
        if box.overlaps(window):
            shapes[overflow_layer].insert(box & window)


draw(top, die_box, 0)
for name, macro_label in macro_labels.items():
    glyphs = font.text(macro_label, layout.dbu, 32 * scale * layout.dbu / (font.height() * font.dbu()))
    top.shapes(label_layer).insert(glyphs.moved(box_of(name).center() - glyphs.bbox().center()))

# Detail window below the die, magnified to the die's width
bottom = die_box.bottom
if detail_text:
    if len(detail_text) != 4:
        fail(f"DETAIL must hold four numbers, not '{' '.join(detail_text)}'")
    window = db.Box(*(round(float(value) * dbu) for value in detail_text))
    if window.empty() or not die_box.contains(window.p1) or not die_box.contains(window.p2):
        fail(f"DETAIL {' '.join(detail_text)} is not a window inside the die")
    top.shapes(overflow_layer).insert(window)
    top.shapes(text_layer).insert(db.Text("detail", window.left, window.top + round(4 * scale)))
    detail = layout.create_cell("detail")
    draw(detail, window, 1)
    magnification = die_box.width() / window.width()
    caption_top = bottom - round(8 * scale)
    top.shapes(text_layer).insert(db.Text(
        f"Detail: x {window.left / dbu:.0f} to {window.right / dbu:.0f} um, "
        f"y {window.bottom / dbu:.0f} to {window.top / dbu:.0f} um, "
        f"{magnification * dbu / scale:.1f} pixels a micrometre; wires at their drawn width",
        die_box.left, caption_top - line_pitch))
    detail_top = caption_top - line_pitch - round(10 * scale)
    placement = db.DCplxTrans(magnification, 0, False,
                              (die_box.left - window.left * magnification) * layout.dbu,
                              (detail_top - window.top * magnification) * layout.dbu)
    top.insert(db.DCellInstArray(detail.cell_index(), placement))
    bottom = detail_top - round(window.height() * magnification)

# Legend and caption
legend_top = bottom - round(14 * scale)
swatch = round(15 * scale)
character = 10.9 * scale
entries = [(layer, colour) for layer, colour in routing_layers
           if any(wire[0] == layer for wire in signal_wires)]
entries += [("clock nets", clock_colour), ("cells", "#d9cfb8"), ("supply straps (centre lines)", "#606060")]
if overflow_boxes:
    entries.append(("global-route overflow", "#ff00ff"))
x = die_box.left
y = legend_top - line_pitch
for name, colour in entries:
    if x + swatch + (len(name) + 3) * character > die_box.right:
        x = die_box.left
        y -= line_pitch
    swatch_layer = new_layer(colour, "#1a1a1a", 1)
    top.shapes(swatch_layer).insert(db.Box(x, y + round(2 * scale), x + swatch, y + round(2 * scale) + swatch))
    top.shapes(text_layer).insert(db.Text(name, x + swatch + round(7 * scale), y))
    x += swatch + round(7 * scale + len(name) * character + 26 * scale)
shown_file = def_file if os.path.relpath(def_file).startswith("..") else os.path.relpath(def_file)
y -= line_pitch
top.shapes(text_layer).insert(db.Text(f"Routed view of commit {commit}, {shown_file}", die_box.left, y))
if overflow_boxes:
    y -= line_pitch
    shown_report = congestion_file if os.path.relpath(congestion_file).startswith("..") else os.path.relpath(congestion_file)
    top.shapes(text_layer).insert(db.Text(f"Overflow cells: {len(overflow_boxes)} boxes of {shown_report}", die_box.left, y))
image_height = round((die_box.top - y) / scale) + 2 * margin + 4
view_box = db.Box(die_box.left - round(margin * scale), die_box.top + round(margin * scale) - round(image_height * scale),
                  die_box.right + round(margin * scale), die_box.top + round(margin * scale))

save_view(layout, layer_styles, out_file, image_width, image_height, view_box)
print(f"routed_image: {len(components)} instances, {len(signal_wires)} signal and {len(clock_wires)} clock wire "
      f"segments, {len(straps)} strap segments, {len(overflow_boxes)} overflow boxes; "
      f"wrote {out_file}, {image_width} x {image_height} pixels")
