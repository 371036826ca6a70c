#!/usr/bin/env python3
"""Print signals of a proof job's trace, one row a step, in decimal.

Usage: trace_table.py TRACE.vcd NAME ...   (a leading + reads NAME as signed)
Names are the last part of the hierarchical name; the witness scope is left out.
"""
import re
import sys


def main():
    path = sys.argv[1]
    names = sys.argv[2:]
    codes = {}
    widths = {}
    scopes = []
    steps = {}
    values = {}
    with open(path) as trace:
        for line in trace:
            line = line.strip()
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var"):
                match = re.match(r"\$var \w+ (\d+) (\S+) (\S+)", line)
                if match and "_witness_" not in scopes:
                    codes.setdefault(match.group(2), match.group(3))
                    widths[match.group(2)] = int(match.group(1))
            elif line.startswith("#"):
                if "smt_step" in values:
                    steps[int(values["smt_step"][0], 2)] = dict(values)
            elif line.startswith("b"):
                bits, code = line[1:].split()
                if code in codes:
                    values[codes[code]] = (bits, widths[code])
            elif line[:1] in ("0", "1") and line[1:] in codes:
                values[codes[line[1:]]] = (line[0], 1)
    if "smt_step" in values:
        steps[int(values["smt_step"][0], 2)] = dict(values)

    missing = [name for name in names if name.lstrip("+") not in codes.values()]
    if missing:
        sys.exit("trace_table.py: not in the trace: " + " ".join(missing))

    print("step " + " ".join(name.lstrip("+") for name in names))
    for step, row in sorted(steps.items()):
        cells = []
        for name in names:
            bits, width = row.get(name.lstrip("+"), ("x", 1))
            if "x" in bits:
                cells.append("x")
                continue
            value = int(bits, 2)
            if name.startswith("+") and value >> (width - 1):
                value -= 1 << width
            cells.append(str(value))
        print(f"{step} " + " ".join(cells))


if __name__ == "__main__":
    main()
