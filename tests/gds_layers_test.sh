#!/usr/bin/env bash
# The layer comparison passes metal and via changes and fails on every other one planted in a chip GDS.
set -euo pipefail
build=${1:-build}
gds=${2:-$build/gds/zsr_chip.gds}
work=$build/check_tests/gds_layers
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
passed=0
failed=0

"$python" tests/cases/gds_layers_cases.py "$gds" "$work"

# compare NAME ECO: runs the comparison of the chip GDS against ECO into NAME.log, and keeps its exit code
compare() {
  status=0
  "$python" scripts/gds_layers.py "$gds" "$2" > "$work/$1.log" 2>&1 || status=$?
  grep "^differs:" "$work/$1.log" | sed 's/ shapes .*//' | LC_ALL=C sort > "$work/$1.layers" || true
}

verdict() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
  else
    echo "$2:"
    cat "$work/$3.log"
    failed=$((failed + 1))
  fi
}

compare same "$gds"
result=bad
if [ "$status" -eq 0 ] && [ ! -s "$work/same.layers" ] && grep -q "^gds layers: PASS (no layer differs)" "$work/same.log"; then
  result=ok
fi
verdict $result "the chip GDS against itself did not pass clean" same

compare metal "$work/metal.gds"
result=bad
if [ "$status" -eq 0 ] && grep -q "^gds layers: PASS (metal and via layers only" "$work/metal.log" &&
   [ "$(cat "$work/metal.layers")" = "$(printf 'differs: Metal3.drawing (30/0)\ndiffers: Via2.drawing (29/0)')" ]; then
  result=ok
fi
verdict $result "a Metal3 shape added and a Via2 shape removed did not pass with exactly those two layers" metal

compare activ "$work/activ.gds"
result=bad
if [ "$status" -eq 1 ] && [ "$(cat "$work/activ.layers")" = "differs: Activ.drawing (1/0)" ] &&
   grep -q "^gds layers: FAIL (not metal or via: Activ.drawing (1/0))" "$work/activ.log"; then
  result=ok
fi
verdict $result "an Activ shape added in the top did not fail on Activ alone" activ

compare moved "$work/moved.gds"
result=bad
if [ "$status" -eq 1 ] && grep -q "^gds layers: FAIL (not metal or via: .*Activ.drawing (1/0)" "$work/moved.log" &&
   grep -q "^differs: prBoundary.boundary (189/4)" "$work/moved.log" &&
   grep -q "instances of sg13g2_inv_1 in the eco only" "$work/moved.log"; then
  result=ok
fi
verdict $result "an inverter moved by a site did not fail on the inverter's layers" moved

compare cell "$work/cell.gds"
result=bad
if [ "$status" -eq 1 ] && [ "$(cat "$work/cell.layers")" = "differs: GatPoly.drawing (5/0)" ] &&
   grep -q "sg13g2_inv_1: XOR" "$work/cell.log"; then
  result=ok
fi
verdict $result "a GatPoly shape added to the inverter's cell did not fail on GatPoly" cell

rm -f "$work/missing.gds"
compare missing "$work/missing.gds"
result=bad
if [ "$status" -eq 1 ] && grep -q "^gds layers: FAIL (cannot read" "$work/missing.log"; then
  result=ok
fi
verdict $result "a missing file did not fail" missing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
# The copies take about four times the chip's GDS, so they are kept only when a case fails.
rm -f "$work/metal.gds" "$work/activ.gds" "$work/moved.gds" "$work/cell.gds"
