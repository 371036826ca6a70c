#!/usr/bin/env python3
"""Cross-check of scripts/handoff_power.py's priced SRAM terms against
sign-off's own power engine.

    scripts/check_priced_terms.py SIGNOFF_DIR WORK_DIR

Sign-off's power run (SIGNOFF_DIR/power/power.tcl) is repeated in OpenROAD
with the same netlist, parasitics and activity, but with copies of the
SRAMs' Liberty in which the read and write groups of A_CLK (A_MEN with
A_WEN or A_REN set) have zero energy; each Liberty must be the typical
corner's, with one group for each class (handoff_power.class_energies). Each SRAM's internal power drops by
exactly what sign-off priced those groups at; the script prints that drop
beside handoff_power.py's formula (energy x clock density / 2 x product of
the duties) and fails when any SRAM differs by more than 0.5%.
"""

import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_power  # noqa: E402


def stop(message):
    print(f"check_priced_terms: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        stop("usage: scripts/check_priced_terms.py SIGNOFF_DIR WORK_DIR")
    folder, work = (os.path.realpath(path) for path in sys.argv[1:])
    os.makedirs(work, exist_ok=True)
    power = os.path.join(folder, "power")
    script = handoff_power.read_text(os.path.join(power, "power.tcl"))
    instances = handoff_power.sram_instances(folder)
    activity = handoff_power.activities(folder, instances)

    # Liberty copies with the read and write groups of A_CLK at zero energy
    formula = {}
    for entry in sorted(os.listdir(power)):
        if not re.fullmatch(r"macro\d+\.lib", entry):
            continue
        path = os.path.join(power, entry)
        cell, groups = handoff_power.clock_pin_groups(path)
        library, energies = handoff_power.class_energies(path, groups)
        print(f"{cell} ({library}): read {energies['reads']:.4f} pJ, write {energies['writes']:.4f} pJ, "
              f"write with read enable {energies['read_writes']:.4f} pJ")
        lines = handoff_power.read_text(path).split("\n")
        zeroed = 0
        for line, when, rise, fall, rise_line, fall_line in groups:
            polarity = handoff_power.literals(when, path, line)
            if polarity in handoff_power.CLASSES.values():
                for number in (rise_line, fall_line):
                    lines[number - 1], count = re.subn(r"values\s*\(\s*\"?[-\d.eE+]+\"?\s*\)", "values (0)",
                                                       lines[number - 1])
                    zeroed += count
                for inst, inst_cell in instances.items():
                    if inst_cell == cell:
                        duty = {pin: activity[(inst, pin)][1] for pin in ("A_MEN", "A_WEN", "A_REN")}
                        probability = 1.0
                        for pin, level in zip(("A_MEN", "A_WEN", "A_REN"), polarity):
                            probability *= duty[pin] if level else 1.0 - duty[pin]
                        formula[inst] = formula.get(inst, 0.0) + \
                            (rise + fall) / 2 * 1e-12 * activity[(inst, "A_CLK")][0] * probability
        if zeroed != 6:
            stop(f"{path}: zeroed {zeroed} values, expected 6")
        copy = os.path.join(work, entry)
        with open(copy, "w") as handle:
            handle.write("\n".join(lines))
        if path not in script:
            stop(f"{power}/power.tcl does not read {path}")
        script = script.replace(path, copy)

    script = script.replace(f'set ::so::here "{power}"', f'set ::so::here "{work}"')
    script = script.replace("instances.tsv", os.path.join(work, "instances.tsv"))
    script = script.replace("source ports.sdc", f"source {os.path.join(power, 'ports.sdc')}")
    script = script.replace("unannotated.txt", os.path.join(work, "unannotated.txt"))
    tcl = os.path.join(work, "power_zeroed.tcl")
    with open(tcl, "w") as handle:
        handle.write(script)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", tcl],
                            cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, "power_zeroed.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "SCRIPT FINISHED" not in result.stdout:
        stop(f"the power run with zeroed groups failed ({work}/power_zeroed.log)")

    def internal(path):
        table = {}
        for row in handoff_power.read_text(path).strip().split("\n")[1:]:
            fields = row.split("\t")
            if fields[0] in instances:
                table[fields[0]] = float(fields[2])
        if set(table) != set(instances):
            stop(f"{path}: SRAM rows missing")
        return table

    before = internal(os.path.join(power, "instances.tsv"))
    after = internal(os.path.join(work, "instances.tsv"))
    worst = 0.0
    print(f"{'instance':34} {'engine_mw':>10} {'formula_mw':>10}")
    for inst in sorted(instances):
        engine = before[inst] - after[inst]
        error = abs(engine - formula[inst]) / max(abs(engine), 1e-15)
        worst = max(worst, error)
        print(f"{inst:34} {engine * 1e3:10.5f} {formula[inst] * 1e3:10.5f}")
    print(f"largest difference {worst * 100:.3f}%")
    if worst > 0.005:
        stop("the formula differs from sign-off's engine by more than 0.5%")
    print("check_priced_terms: PASS")


if __name__ == "__main__":
    main()
