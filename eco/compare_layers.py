"""Layer-by-layer XOR of two GDS files of one block."""

import argparse
import os
import re
import sys

import klayout.db as db

# Interconnect above Contact, from the bottom
BACK_END = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
    "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim",
    "Passiv",
]


def kit_layer_names(path):
    """GDS layer number to layer name, from the kit's layer properties."""
    text = open(path).read()
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<.]*)", entry)
        source = re.search(r"<source>\s*(\d+)/", entry)
        if name and source:
            names.setdefault(int(source.group(1)), name.group(1))
    return names


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def main():
    parser = argparse.ArgumentParser(
        description="Fails where a layer through Contact differs, where nothing differs, "
                    "or where the top cells or outlines differ; lists the metal and via "
                    "layers that differ.")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("report")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = kit_layer_names(layer_map)
    if "Cont" not in names.values() or "Activ" not in names.values():
        sys.exit(f"compare_layers: {layer_map} names no Activ or Cont layer")

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    base, changed = layouts
    problems = []

    # Same top cell and outline
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        problems.append(f"top cells differ: {tops[0].name} and {tops[1].name}")
    if tops[0].bbox() != tops[1].bbox():
        problems.append(f"outlines differ: {tops[0].bbox()} and {tops[1].bbox()}")

    # XOR of each layer and datatype found in either file, hierarchical
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    base_layers = layer_indexes(base)
    changed_layers = layer_indexes(changed)
    rows = []
    for key in sorted(set(base_layers) | set(changed_layers)):
        regions = []
        for layout, indexes, top in ((base, base_layers, tops[0]), (changed, changed_layers, tops[1])):
            if key in indexes:
                regions.append(db.Region(top.begin_shapes_rec(indexes[key]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        name = names.get(key[0], "not in the kit's map")
        front_end = names.get(key[0]) not in BACK_END
        rows.append((key, name, front_end, difference.count(), area))

    front_end_differences = [row for row in rows if row[2] and row[3]]
    back_end_differences = [row for row in rows if not row[2] and row[3]]
    for key, name, _, count, area in front_end_differences:
        problems.append(f"front-end layer {name} {key[0]}/{key[1]} differs: {count} polygons, {area:.3f} um2")
    if not front_end_differences and not back_end_differences:
        problems.append("no layer differs: both files hold the same layout")

    with open(arguments.report, "w") as report:
        report.write(f"Layer comparison of {arguments.base} and {arguments.changed}\n\n")
        report.write("layer/datatype  name              class      polygons of XOR  area um2\n")
        for key, name, front_end, count, area in rows:
            kind = "front end" if front_end else "back end"
            report.write(f"{key[0]:>5}/{key[1]:<8}  {name:<16}  {kind:<9}  {count:>15}  {area:>8.3f}\n")
        report.write("\n")
        front_end_count = sum(1 for row in rows if row[2])
        report.write(f"Front-end layers through Contact in either file: {front_end_count}, "
                     f"differing: {len(front_end_differences)}\n")
        differing = ", ".join(sorted({row[1] for row in back_end_differences},
                                     key=lambda name: BACK_END.index(name))) or "none"
        report.write(f"Metal and via layers that differ: {differing}\n")
        for problem in problems:
            report.write(f"FAIL: {problem}\n")
        report.write("RESULT: " + ("FAIL" if problems else "PASS") + "\n")

    print(open(arguments.report).read(), end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
