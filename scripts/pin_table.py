#!/usr/bin/env python3
"""Pin positions by edge and supply straps of a finished layout, from its DEF.

Usage: python3 scripts/pin_table.py LAYOUT.def

Reads the DEF's DIEAREA and PINS sections and prints, in reStructuredText:

- for each die edge, each bus (a port name without its bit index): the number
  of pins, their layer, and the first and last position along the edge, in um
  from the die's south-west corner (y on the west and east edges, x on the
  south and north edges);
- for each supply pin: the number of strap shapes, their layer, width and
  length, and the x of the first and last strap centre and the pitch.

Every line of the PINS section must parse, every signal pin must lie on an
edge and have one layer, and the section's pin count must match what is read;
otherwise the script stops with exit status 1.
"""

import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER_RECT = re.compile(
    r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACEMENT = re.compile(r"^\s*\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;\s*$")
PORT = re.compile(r"^\s*\+ PORT\s*$")
# Pins of one bus more than this far apart along an edge are listed as
# separate groups
GROUP_GAP_UM = 100.0

OTHER = re.compile(r"^\s*\+ (DIRECTION|USE|SPECIAL)\b.*$")


def fail(message):
    print("pin_table: " + message, file=sys.stderr)
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    pins = []
    declared = None
    in_pins = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        fail("line %d: DIEAREA is not a rectangle" % number)
                    die = values
                elif line.startswith("PINS "):
                    declared = int(line.split()[1])
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "rects": [], "origin": None,
                           "use": "SIGNAL", "line": number}
                if "USE POWER" in line or "USE GROUND" in line:
                    current["use"] = "SUPPLY"
                pins.append(current)
                continue
            if current is None:
                fail("line %d: text before the first pin: %s" % (number, line.strip()))
            match = LAYER_RECT.match(line)
            if match:
                layer = match.group(1)
                x1, y1, x2, y2 = (int(v) for v in match.groups()[1:])
                current["rects"].append((layer, x1, y1, x2, y2))
                continue
            match = PLACEMENT.match(line)
            if match:
                if match.group(4) != "N":
                    fail("line %d: pin %s has orientation %s, which is not handled"
                         % (number, current["name"], match.group(4)))
                current["origin"] = (int(match.group(2)), int(match.group(3)))
                continue
            if PORT.match(line) or OTHER.match(line):
                continue
            fail("line %d: unparsed line in PINS: %s" % (number, line.strip()))
    if units is None or die is None or declared is None:
        fail("%s: UNITS, DIEAREA or PINS missing" % path)
    if not in_pins:
        fail("%s: no PINS section" % path)
    if len(pins) != declared:
        fail("PINS declares %d pins, %d read" % (declared, len(pins)))
    for pin in pins:
        if pin["origin"] is None or not pin["rects"]:
            fail("pin %s (line %d) has no placement or no shape" % (pin["name"], pin["line"]))
    return units, die, pins


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py LAYOUT.def")
    units, die, pins = read_def(sys.argv[1])
    x_lo, y_lo, x_hi, y_hi = die

    def um(value):
        return value / units

    edges = defaultdict(lambda: defaultdict(list))
    supplies = []
    for pin in pins:
        ox, oy = pin["origin"]
        if pin["use"] == "SUPPLY":
            supplies.append(pin)
            continue
        if len(pin["rects"]) != 1:
            fail("signal pin %s has %d shapes" % (pin["name"], len(pin["rects"])))
        layer, x1, y1, x2, y2 = pin["rects"][0]
        left, right = ox + x1, ox + x2
        bottom, top = oy + y1, oy + y2
        cx, cy = (left + right) / 2, (bottom + top) / 2
        if left == x_lo:
            edge, position = "west", cy
        elif right == x_hi:
            edge, position = "east", cy
        elif bottom == y_lo:
            edge, position = "south", cx
        elif top == y_hi:
            edge, position = "north", cx
        else:
            fail("signal pin %s does not touch the die edge" % pin["name"])
        edges[edge][bus_of(pin["name"])].append((position, layer, bit_of(pin["name"])))

    print(".. Generated by scripts/pin_table.py from %s (make pin_table); do not edit."
          % sys.argv[1])
    print()
    print("Die %.2f x %.2f um; positions in um from the die's south-west corner."
          % (um(x_hi - x_lo), um(y_hi - y_lo)))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Edge")
    print("     - Port")
    print("     - Pins")
    print("     - Layer")
    print("     - From")
    print("     - To")
    for edge in ("west", "east", "south", "north"):
        buses = edges.get(edge, {})
        if not buses:
            print("   * - %s" % edge)
            print("     - none")
            print("     - 0")
            print("     - --")
            print("     - --")
            print("     - --")
            continue
        groups = []
        for bus, entries in buses.items():
            entries = sorted(entries)
            group = [entries[0]]
            for entry in entries[1:]:
                if um(entry[0] - group[-1][0]) > GROUP_GAP_UM:
                    groups.append((bus, group))
                    group = []
                group.append(entry)
            groups.append((bus, group))
        for bus, group in sorted(groups, key=lambda g: g[1][0][0]):
            layers = sorted({layer for _, layer, _ in group})
            bits = [bit for _, _, bit in group]
            if bits[0] is None:
                span = "``%s``" % bus
            elif len(bits) == 1:
                span = "``%s[%d]``" % (bus, bits[0])
            else:
                low, high = min(bits), max(bits)
                if high - low + 1 != len(bits):
                    fail("%s: bits %d to %d are not contiguous in one group" % (bus, low, high))
                span = "``%s[%d:%d]``" % (bus, high, low)
            print("   * - %s" % edge)
            print("     - %s" % span)
            print("     - %d" % len(group))
            print("     - %s" % ", ".join(layers))
            print("     - %.2f" % um(group[0][0]))
            print("     - %.2f" % um(group[-1][0]))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Supply")
    print("     - Straps")
    print("     - Layer")
    print("     - Width (um)")
    print("     - y from, to (um)")
    print("     - First, last centre x (um)")
    print("     - Pitch (um)")
    for pin in supplies:
        ox, oy = pin["origin"]
        layers = sorted({r[0] for r in pin["rects"]})
        widths = sorted({r[3] - r[1] for r in pin["rects"]})
        centres = sorted(ox + (r[1] + r[3]) / 2 for r in pin["rects"])
        bottoms = [oy + r[2] for r in pin["rects"]]
        tops = [oy + r[4] for r in pin["rects"]]
        pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
        if len(widths) != 1 or len(pitches) > 1:
            fail("supply %s: straps of unequal width %s or pitch %s" % (pin["name"], widths, pitches))
        print("   * - %s" % pin["name"])
        print("     - %d" % len(centres))
        print("     - %s" % ", ".join(layers))
        print("     - %.2f" % um(widths[0]))
        print("     - %.2f, %.2f" % (um(min(bottoms)), um(max(tops))))
        print("     - %.2f, %.2f" % (um(centres[0]), um(centres[-1])))
        print("     - %s" % ("%.2f" % um(pitches[0]) if pitches else "--"))


if __name__ == "__main__":
    main()
