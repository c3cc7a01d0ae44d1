#!/usr/bin/env bash
# Each own check must fail on a layout that breaks what it checks.
set -euo pipefail
build=${1:-build}
work=$build/check_tests
mkdir -p "$work"
passed=0
failed=0

GOOD_DEF=$build/layout/3_place.def BAD_DEF=$work/floorplan_bad.def \
  openroad -exit -no_init tests/cases/floorplan_bad.tcl > "$work/floorplan_bad.log" 2>&1
if CHECK_DEF=$work/floorplan_bad.def CHECK_CHAINS=0 \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/floorplan_check.log" 2>&1; then
  echo "floorplan check passed a layout with link_hold on the east side, a pair back to back and supply pads abutting"
  failed=$((failed + 1))
elif grep -q "^FAIL pad_side .*pad_link_hold on the east side" "$work/floorplan_check.log" &&
     grep -q "^FAIL input_face_to_face" "$work/floorplan_check.log" &&
     grep -q "^FAIL supply_pads_apart .* 2 places" "$work/floorplan_check.log"; then
  passed=$((passed + 1))
else
  echo "floorplan check failed on the bad layout, but not for the planted faults:"
  grep "^FAIL" "$work/floorplan_check.log" || true
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
