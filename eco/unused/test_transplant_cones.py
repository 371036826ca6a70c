"""Tests of eco/unused/transplant_cones.py on two small netlists of
tests/cases/ (transplant_donor.v, transplant_target.v) with the kit's slow
cell Liberty."""

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "eco", "unused", "transplant_cones.py")
CASES = os.path.join(ROOT, "tests", "cases")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")

sys.path.insert(0, os.path.join(ROOT, "eco", "unused"))
import transplant_cones  # noqa: E402


def run(tmp_path, registers, target=None):
    if not os.path.exists(LIBERTY):
        pytest.fail(f"the kit's Liberty {LIBERTY} is missing")
    listing = tmp_path / "registers.txt"
    listing.write_text("# test list\n" + registers + "\n")
    out = tmp_path / "out.v"
    table = tmp_path / "map.tsv"
    result = subprocess.run(
        [sys.executable, SCRIPT, "--from", os.path.join(CASES, "transplant_donor.v"),
         "--into", target or os.path.join(CASES, "transplant_target.v"),
         "--registers", str(listing), "--lib", LIBERTY, "--out", str(out), "--map", str(table)],
        capture_output=True, text=True)
    return result, out, table


def test_cone_is_copied_and_old_gates_swept(tmp_path):
    result, out, table = run(tmp_path, "r")
    assert result.returncode == 0, result.stderr
    assert "1 registers, 1 gates copied, 2 of 3 gates of the old cones removed" in result.stdout
    netlist = transplant_cones.read_netlist(str(out))
    by_name = {inst["name"]: inst for inst in netlist["instances"]}
    # r now loads the copied AND of a and s, whose net in the target is _8_
    assert by_name["\\r$_DFF_P_"]["pins"]["D"] == ["\\bc._1_"]
    copied = by_name["\\bc._4_"]
    assert copied["cell"] == "sg13g2_and2_1"
    assert copied["pins"] == {"A": ["a"], "B": ["_8_"], "X": ["\\bc._1_"]}
    # the NOR and the inverter of s go; the inverter of a still feeds t
    assert "_12_" not in by_name and "_11_" not in by_name
    assert by_name["_10_"]["pins"]["Y"] == ["_5_"]
    assert by_name["\\t$_DFF_P_"]["pins"]["D"] == ["_5_"]
    # every net is declared once, and no removed net is left declared
    assert "\\bc._1_" in netlist["wires"]
    assert "_6_" not in netlist["wires"] and "_7_" not in netlist["wires"]
    assert len(netlist["wires"]) == len(set(netlist["wires"]))
    lines = table.read_text().splitlines()
    assert "register\tr$_DFF_P_\t" + os.path.join(CASES, "transplant_donor.v") in lines
    assert sum(line.startswith("removed\t") for line in lines) == 2


def test_pattern_without_register_stops(tmp_path):
    result, out, _ = run(tmp_path, "x*")
    assert result.returncode == 1
    assert "pattern x* matches no register" in result.stderr
    assert not out.exists()


def test_leaf_without_twin_stops(tmp_path):
    text = open(os.path.join(CASES, "transplant_target.v")).read()
    broken = tmp_path / "target_without_s.v"
    broken.write_text(text.replace("\\s$_DFF_P_", "\\u$_DFF_P_"))
    result, out, _ = run(tmp_path, "r", target=str(broken))
    assert result.returncode == 1
    assert "has no twin" in result.stderr
    assert not out.exists()
