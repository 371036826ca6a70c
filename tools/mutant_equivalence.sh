#!/bin/bash
# Usage: tools/mutant_equivalence.sh NAME equal|different
# Applies tests/cases/mutant_NAME.patch to a copy of rtl/, synthesizes the
# copy with gatesyn (tools/synth.tcl) and proves the netlist against the
# reference of the unchanged rtl/ with tools/eqcheck.sh, the job of
# make equivalence. "equal" passes only on eqcheck's exit 0. "different"
# passes on exit 1 (not equivalent), or on exit 2 (no answer) where eqcheck
# names compare points at which the two designs differ; a failed build, a
# refused input, a crash or no answer without such points fails.
# In mode replace, with registers free, eqcheck can locate a difference at
# register inputs and still find no run from power-up that shows it at a
# port; it then ends with exit 2, not 1.
# Environment: OUT (folder of the run), THREADS, BUDGET_S.
set -uo pipefail

name=${1:?mutant name}
expect=${2:?equal or different}
OUT=${OUT:-build/mutant_equivalence}
THREADS=${THREADS:-4}
BUDGET_S=${BUDGET_S:-1800}
patch_file=tests/cases/mutant_$name.patch

case $expect in
    equal|different) ;;
    *) echo "mutant $name: unknown expectation $expect (equal or different)"; exit 1 ;;
esac
if [ ! -f "$patch_file" ]; then
    echo "mutant $name: $patch_file is missing"
    exit 1
fi

work=$OUT/$name
rm -rf "$work"
mkdir -p "$work/src"

# Mutated copy of the RTL
cp -r rtl "$work/src/"
patch -p1 --forward --no-backup-if-mismatch --fuzz=0 -d "$work/src" < "$patch_file" > "$work/patch.log" 2>&1 ||
    { cat "$work/patch.log"; echo "mutant $name: $patch_file does not apply to rtl/"; exit 1; }
changed=$(diff -r rtl "$work/src/rtl" | grep -c '^[<>]')
if [ "$changed" -ne 2 ]; then
    echo "mutant $name: the copy differs from rtl/ in $changed lines, not one line changed"
    exit 1
fi
diff -r rtl "$work/src/rtl" | grep '^>' | sed "s/^> */mutant $name: /"

# Synthesis of the mutated copy
start=$SECONDS
gatesyn tools/synth.tcl threads "$THREADS" rtl "$work/src/rtl" \
    out "$work/synth/habu_sdu.v" reports "$work/synth" > "$work/synth.log" 2>&1 ||
    { tail -20 "$work/synth.log"; echo "mutant $name: synthesis failed"; exit 1; }
echo "mutant $name: synthesis $((SECONDS - start)) s, $(grep -E '^all ' "$work/synth/cell_counts.txt")"

# Proof against the reference of the unchanged RTL
NETLIST=$work/synth/habu_sdu.v OUT=$work/eqcheck THREADS=$THREADS BUDGET_S=$BUDGET_S \
    tools/eqcheck.sh synth | tee "$work/proof.txt"
status_line=$(grep -E '^eqcheck synth: exit [0-9]+ after' "$work/proof.txt")
if [ -z "$status_line" ]; then
    echo "mutant $name: no exit line from tools/eqcheck.sh"
    exit 1
fi
status=$(echo "$status_line" | sed -E 's/^eqcheck synth: exit ([0-9]+) after.*/\1/')

if [ "$expect" = equal ] && [ "$status" -eq 0 ]; then
    echo "mutant $name: PASS, proved equivalent to the unchanged RTL (exit 0)"
    exit 0
fi
if [ "$expect" = different ] && [ "$status" -eq 1 ]; then
    echo "mutant $name: PASS, found not equivalent to the unchanged RTL (exit 1), as expected"
    exit 0
fi
points=$(grep -o 'diagnosis: points that differ[^:]*([0-9]*)' "$work/eqcheck/synth/eqcheck.out" | tail -1)
if [ "$expect" = different ] && [ "$status" -eq 2 ] && [ -n "$points" ]; then
    echo "mutant $name: PASS, not proved (exit 2), and eqcheck's $points, as expected"
    exit 0
fi
echo "mutant $name: FAIL, expected $expect, eqcheck exit $status"
exit 1
