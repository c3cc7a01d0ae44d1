#!/usr/bin/env bash
# The power breakdown of a small layout adds up as worked out by hand, and fails on each broken input.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/power_breakdown
cases=tests/cases/power_breakdown
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# copy NAME: a fresh copy of the case's inputs to break
copy() {
  rm -rf "$work/$1"
  cp -r "$cases" "$work/$1"
}

breakdown() {
  python3 scripts/power_breakdown.py "$1/idle" "$1/load" "$1/chip.def" "$1/chip.v" "$1/out"
}

# row TABLE NAME: the row of a table that starts with NAME
row() {
  awk -F '\t' -v name="$2" '$1 == name' "$1"
}

copy good
if breakdown "$work/good" > "$work/good.log" 2>&1 &&
   grep -q "^power breakdown: PASS, cells 0.0949 mW between frames and 0.1378 mW at full load, 8 cells over 0.1 uW" "$work/good.log" &&
   [ "$(row "$work/good/out/classes.tsv" "register clock pins")" = "$(printf 'register clock pins\t8.000\t0.000\t23.000\t6.500')" ] &&
   [ "$(row "$work/good/out/classes.tsv" "clock tree buffers")" = "$(printf 'clock tree buffers\t71.000\t6.000\t91.000\t6.000')" ] &&
   [ "$(row "$work/good/out/units.tsv" "link_receiver")" = "$(printf 'link_receiver\t1.014\t1.014\t11.114\t11.114')" ] &&
   [ "$(row "$work/good/out/units.tsv" "test control")" = "$(printf 'test control\t0.013\t0.000\t0.013\t0.000')" ] &&
   [ "$(sed -n 2p "$work/good/out/floor.tsv" | cut -f 1,3,7,8)" = "$(printf 'clkbuf_0_u_core__17_\tclock tree buffer\tu_core/_17_ (core root)\t50.050')" ] &&
   [ "$(tail -n 1 "$work/good/out/floor.tsv" | cut -f 1,8,9)" = "$(printf '9 cells at or below 0.1 uW\t0.042\t39.442')" ]; then
  passed=$((passed + 1))
else
  echo "good case: the tables differ from the figures worked out by hand"
  tail -n 3 "$work/good.log"
  failed=$((failed + 1))
fi

# expect_fail NAME PATTERN: the breakdown of the broken copy NAME must exit 1 with a FAIL line matching PATTERN
expect_fail() {
  local status=0
  breakdown "$work/$1" > "$work/$1.log" 2>&1 || status=$?
  if [ "$status" -ne 1 ]; then
    echo "$1: the breakdown exited with $status on a broken input"
    failed=$((failed + 1))
  elif grep -q -E "$2" "$work/$1.log" && grep -q "^power breakdown: FAIL" "$work/$1.log"; then
    passed=$((passed + 1))
  else
    echo "$1: the breakdown failed, but not for the planted fault:"
    tail -n 3 "$work/$1.log"
    failed=$((failed + 1))
  fi
}

# The idle run's total is raised by a sixth, so no table adds up to it.
copy sums
sed -i 's/^cells\t0.0949$/cells\t0.1100/' "$work/sums/idle/power.tsv"
expect_fail sums "^FAIL floor idle: rows add up to 0.0949 mW, power.tsv gives 0.1100 mW"
grep -q "^FAIL classes idle: rows add up" "$work/sums.log" || { echo "sums: the classes table was not failed"; failed=$((failed + 1)); }

copy master
awk -F '\t' -v OFS='\t' '$1 == "u_core/u_scanner/_1_" { $2 = "" } { print }' "$cases/load/instance_detail.tsv" \
  > "$work/master/load/instance_detail.tsv"
expect_fail master "^FAIL .*instance u_core/u_scanner/_1_ has no master"

copy missing
rm "$work/missing/idle/instance_detail.tsv"
expect_fail missing "^FAIL .*idle/instance_detail.tsv is missing"

copy unparsed
sed -i 's/^\(clkbuf_0__031_\t[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/' "$work/unparsed/idle/instance_detail.tsv"
expect_fail unparsed "^FAIL .* line 5: unparsed row for clkbuf_0__031_"

# A gate's output that the layout does not mark as a clock net means the netlist is of another layout.
copy clock_net
sed -i 's/^\(    - u_core\/_19_ .*\)+ USE CLOCK ;/\1+ USE SIGNAL ;/' "$work/clock_net/chip.def"
expect_fail clock_net "^FAIL net u_core/_19_ of the u_core/u_scanner_gate/u_cell tree is no clock net in the layout"

echo "power breakdown test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
