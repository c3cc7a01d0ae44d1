#!/usr/bin/env bash
# The pad ring deck check passes pads kept apart by fillers and fails the planted abutments and a wire of
# the top that comes too close to a pad without touching it.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/ring_decks
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
passed=0
failed=0

"$python" tests/cases/ring_decks_cases.py "$work/good.gds" "$work/bad.gds" "$work/near.gds"

"$python" scripts/ring_decks.py "$work/good.gds" --work "$work/good" --report "$work/good.rpt" --threads 2 \
  > "$work/good.log" 2>&1 && good=0 || good=$?
"$python" scripts/ring_decks.py "$work/bad.gds" --work "$work/bad" --report "$work/bad.rpt" --threads 2 \
  > "$work/bad.log" 2>&1 && bad=0 || bad=$?
"$python" scripts/ring_decks.py "$work/near.gds" --work "$work/near" --report "$work/near.rpt" --threads 2 \
  > "$work/near.log" 2>&1 && near=0 || near=$?

if [ "$good" -eq 0 ] && [ "$(grep -c '^PASS' "$work/good.rpt")" -eq 2 ]; then
  passed=$((passed + 1))
else
  echo "pad ring deck check failed on pads kept apart:"
  cat "$work/good.log"
  failed=$((failed + 1))
fi

if [ "$bad" -eq 0 ]; then
  echo "pad ring deck check passed abutting VDD, IOVDD and VSS pads"
  failed=$((failed + 1))
elif grep -q "^FAIL main deck TV2.b" "$work/bad.rpt" && grep -q "^FAIL main deck Cnt.b" "$work/bad.rpt" &&
     [ "$(grep -c '^FAIL' "$work/bad.rpt")" -eq 2 ]; then
  passed=$((passed + 1))
else
  echo "pad ring deck check failed on the abutting pads, but not on TV2.b and Cnt.b alone:"
  cat "$work/bad.log"
  failed=$((failed + 1))
fi

if [ "$near" -eq 0 ]; then
  echo "pad ring deck check passed a Metal3 wire 0.1 um from a pad"
  failed=$((failed + 1))
elif grep -q "^FAIL main deck M3.b" "$work/near.rpt" && [ "$(grep -c '^FAIL' "$work/near.rpt")" -eq 1 ]; then
  passed=$((passed + 1))
else
  echo "pad ring deck check failed on the wire beside a pad, but not on M3.b alone:"
  cat "$work/near.log"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
