#!/usr/bin/env bash
# The compare check fails on the release's layout netlist, whose sixteen compares are "above", and
# passes on the ECO's synthesis of the patched RTL.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/threshold_cones
mkdir -p "$work"
passed=0
failed=0

if python3 scripts/threshold_cones.py check "$build/layout/final.v" > "$work/release.log" 2>&1; then
  echo "compare check passed the release's compares"
  failed=$((failed + 1))
elif grep -q "^0 of 16 compares" "$work/release.log" && [ "$(grep -c '^FAIL counter' "$work/release.log")" -eq 16 ]; then
  passed=$((passed + 1))
else
  echo "compare check failed on the release, but not on its sixteen compares:"
  tail -n 5 "$work/release.log"
  failed=$((failed + 1))
fi

if python3 scripts/threshold_cones.py check "$build/eco/synth/zsr_chip.v" --module scanner --scanner "" \
    > "$work/synthesis.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "compare check failed on the synthesis of the patched RTL:"
  tail -n 5 "$work/synthesis.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
