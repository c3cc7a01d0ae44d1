#!/usr/bin/env bash
# The Liberty read-back must fail on a fast view that carries the slow corner's figures, and on a
# fast flat session timed on the nominal SPEF.
set -euo pipefail
build=${1:-build}
signoff_timing=${2:-$build/signoff/zsr_chip/timing/func}
work=$build/check_tests/readback
mkdir -p "$work/views"
passed=0
failed=0

# the slow view under the fast view's name, beside the real abstract
cp "$build/handoff/zsr_chip.lef" "$work/views/"
sed 's/^library (zsr_chip_slow)/library (zsr_chip_fast)/' "$build/handoff/zsr_chip_slow.lib" > "$work/views/zsr_chip_fast.lib"
cp "$build/handoff/readback/flat_fast.tsv" "$build/handoff/readback/nominal_fast.tsv" "$work/"
PORT_CORNER=fast PORT_MODEL=$work/views/zsr_chip_fast.lib PORT_OUT=$work/model_fast.tsv \
  openroad -exit -no_init scripts/port_timing.tcl > "$work/model_fast.log" 2>&1

if python3 scripts/port_readback.py "$work" "$build/layout" "$signoff_timing" fast > "$work/readback.txt"; then
  echo "readback: passed a fast view with the slow corner's figures"
  failed=$((failed + 1))
elif grep -qE "^FAIL fast out_data\[[0-9]+\] (setup|hold): clock-to-output against out_clk" "$work/readback.txt"; then
  grep -m 2 "^FAIL fast out_data" "$work/readback.txt"
  passed=$((passed + 1))
else
  echo "readback: failed, but not on the clock-to-output of the outputs:"
  grep "^FAIL" "$work/readback.txt" || true
  failed=$((failed + 1))
fi

# the fast corner's real view against a flat session on the nominal SPEF
mkdir -p "$work/nominal"
cp "$build/handoff/readback/model_fast.tsv" "$build/handoff/readback/nominal_fast.tsv" "$work/nominal/"
cp "$build/handoff/readback/nominal_fast.tsv" "$work/nominal/flat_fast.tsv"
if python3 scripts/port_readback.py "$work/nominal" "$build/layout" "$signoff_timing" fast > "$work/nominal/readback.txt"; then
  echo "readback: passed a flat session on the nominal SPEF as the fast corner's"
  failed=$((failed + 1))
elif grep -q "^FAIL fast flat_fast.tsv is timed on zsr_chip_nom.spef, not on zsr_chip_min.spef" "$work/nominal/readback.txt"; then
  grep -m 1 "^FAIL fast flat_fast.tsv" "$work/nominal/readback.txt"
  passed=$((passed + 1))
else
  echo "readback: failed, but not on the SPEF of the flat session:"
  grep "^FAIL" "$work/nominal/readback.txt" || true
  failed=$((failed + 1))
fi

echo "readback tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
