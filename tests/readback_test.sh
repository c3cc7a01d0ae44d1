#!/usr/bin/env bash
# The Liberty read-back must fail on a fast view that carries the slow corner's figures, on a fast
# flat session timed on the nominal SPEF, and, where it judges the bounds, on a missed bound.
# Arguments: build folder, sign-off func timing, hand-off folder, layout folder. READBACK_OPTIONS
# goes to the read-back as it is.
set -euo pipefail
build=${1:-build}
signoff_timing=${2:-$build/signoff/zsr_chip/timing/func}
handoff=${3:-$build/handoff}
layout=${4:-$build/layout}
options=${READBACK_OPTIONS:-}
work=$build/check_tests/readback
if [ "$handoff" != "$build/handoff" ]; then
  work=$build/check_tests/readback_$(basename "$(dirname "$handoff")")
fi
rm -rf "$work"
mkdir -p "$work/views"
passed=0
failed=0

# the slow view under the fast view's name, beside the real abstract
cp "$handoff/zsr_chip.lef" "$work/views/"
sed 's/^library (zsr_chip_slow)/library (zsr_chip_fast)/' "$handoff/zsr_chip_slow.lib" > "$work/views/zsr_chip_fast.lib"
cp "$handoff/readback/flat_fast.tsv" "$handoff/readback/nominal_fast.tsv" "$work/"
PORT_CORNER=fast PORT_MODEL=$work/views/zsr_chip_fast.lib PORT_OUT=$work/model_fast.tsv \
  openroad -exit -no_init scripts/port_timing.tcl > "$work/model_fast.log" 2>&1

if python3 scripts/port_readback.py $options "$work" "$layout" "$signoff_timing" fast > "$work/readback.txt"; then
  echo "readback: passed a fast view with the slow corner's figures"
  failed=$((failed + 1))
elif grep -qE "^FAIL fast out_data\[[0-9]+\] (setup|hold): clock-to-output against out_clk" "$work/readback.txt"; then
  grep -m 2 "^FAIL fast out_data" "$work/readback.txt" | sed 's/^/expected: /'
  passed=$((passed + 1))
else
  echo "readback: failed, but not on the clock-to-output of the outputs:"
  grep "^FAIL" "$work/readback.txt" || true
  failed=$((failed + 1))
fi

# the fast corner's real view against a flat session on the nominal SPEF
mkdir -p "$work/nominal"
cp "$handoff/readback/model_fast.tsv" "$handoff/readback/nominal_fast.tsv" "$work/nominal/"
cp "$handoff/readback/nominal_fast.tsv" "$work/nominal/flat_fast.tsv"
if python3 scripts/port_readback.py $options "$work/nominal" "$layout" "$signoff_timing" fast > "$work/nominal/readback.txt"; then
  echo "readback: passed a flat session on the nominal SPEF as the fast corner's"
  failed=$((failed + 1))
elif grep -q "^FAIL fast flat_fast.tsv is timed on zsr_chip_nom.spef, not on zsr_chip_min.spef" "$work/nominal/readback.txt"; then
  grep -m 1 "^FAIL fast flat_fast.tsv" "$work/nominal/readback.txt" | sed 's/^/expected: /'
  passed=$((passed + 1))
else
  echo "readback: failed, but not on the SPEF of the flat session:"
  grep "^FAIL" "$work/nominal/readback.txt" || true
  failed=$((failed + 1))
fi

# the real fast tables with host_ready's flat bound slack made negative
if [[ " $options " == *" --judge-bounds "* ]]; then
  mkdir -p "$work/bound"
  cp "$handoff/readback/model_fast.tsv" "$handoff/readback/nominal_fast.tsv" "$work/bound/"
  awk -F '\t' -v OFS='\t' '$1 == "host_ready" && $4 == "bound" { $3 = "-0.0500" } { print }' \
    "$handoff/readback/flat_fast.tsv" > "$work/bound/flat_fast.tsv"
  if ! grep -qP "^host_ready\tinput\t-0.0500\tbound" "$work/bound/flat_fast.tsv"; then
    echo "readback: the fast flat table has no host_ready bound to break"
    failed=$((failed + 1))
  elif python3 scripts/port_readback.py $options "$work/bound" "$layout" "$signoff_timing" fast > "$work/bound/readback.txt"; then
    echo "readback: passed a flat host_ready bound slack of -0.05 ns"
    failed=$((failed + 1))
  elif grep -q "^FAIL fast host_ready setup: the flat timing misses its bound by 0.0500 ns" "$work/bound/readback.txt"; then
    grep -m 1 "^FAIL fast host_ready" "$work/bound/readback.txt" | sed 's/^/expected: /'
    passed=$((passed + 1))
  else
    echo "readback: failed, but not on the host_ready bound:"
    grep "^FAIL" "$work/bound/readback.txt" || true
    failed=$((failed + 1))
  fi
fi

echo "readback tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
