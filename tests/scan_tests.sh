#!/usr/bin/env bash
# Each scan check must fail on a layout that breaks what it checks.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/scan
mkdir -p "$work"
good_def=$build/layout/3_place.def
passed=0
failed=0

# Runs a check on a bad input: it must fail, with the planted fault in its output.
expect_failure() {
  local name=$1 fault=$2
  shift 2
  if make --no-print-directory "$@" BUILD="$build" SCAN_CHECK_DIR="$work/$name" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    failed=$((failed + 1))
  elif grep -qE "$fault" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "$name: the check failed, but not for the planted fault:"
    tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

GOOD_DEF=$good_def BAD_DEF=$work/scan_unbalanced.def \
  openroad -exit -no_init tests/cases/scan_unbalanced.tcl > "$work/scan_unbalanced_case.log" 2>&1
expect_failure scan_unbalanced "^FAIL group on .*group1_enable " \
  scan-groups SCAN_DEF="$work/scan_unbalanced.def"

GOOD_DEF=$good_def BAD_DEF=$work/scan_broken.def BAD_NETLIST=$work/scan_broken.v \
  openroad -exit -no_init tests/cases/scan_broken.tcl > "$work/scan_broken_case.log" 2>&1
expect_failure scan_broken "^chain  6 group 1 length [0-9]+: +[0-9]+ bits compared, [1-9][0-9]* wrong" \
  scan-shift SCAN_NETLIST="$work/scan_broken.v"

if CHECK_DEF=$work/scan_broken.def CHECK_CHAINS=1 \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/scan_broken_chains.log" 2>&1; then
  echo "scan_broken_chains: the floorplan check passed a layout with a flop off the chains"
  failed=$((failed + 1))
elif grep -q "^FAIL scan_chains" "$work/scan_broken_chains.log"; then
  passed=$((passed + 1))
else
  echo "scan_broken_chains: the floorplan check failed, but not on the chains:"
  grep "^FAIL" "$work/scan_broken_chains.log" || true
  failed=$((failed + 1))
fi

GOOD_DEF=$good_def BAD_NETLIST=$work/reset_unknown.v \
  openroad -exit -no_init tests/cases/reset_unknown.tcl > "$work/reset_unknown_case.log" 2>&1
expect_failure reset_unknown "out_clk unknown [1-9]" \
  reset-check SCAN_NETLIST="$work/reset_unknown.v"

echo "scan check tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
