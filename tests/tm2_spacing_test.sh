#!/usr/bin/env bash
# The TM2.bR check passes lines that keep the rule and flags each planted fault, and nothing else.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/tm2_spacing
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
passed=0
failed=0

"$python" tests/cases/tm2_spacing_cases.py "$work/good.gds" "$work/bad.gds"

if "$python" scripts/check_tm2_spacing.py "$work/good.gds" --report "$work/good.rpt" > "$work/good.log" 2>&1; then
  passed=$((passed + 1))
else
  echo "TM2.bR check failed on lines that keep the rule:"
  cat "$work/good.log"
  failed=$((failed + 1))
fi

# one marker in each planted column: straps at x 2000, ring and line at 2400, notch at 2800
if "$python" scripts/check_tm2_spacing.py "$work/bad.gds" --report "$work/bad.rpt" > "$work/bad.log" 2>&1; then
  echo "TM2.bR check passed a layout with three planted faults"
  failed=$((failed + 1))
elif [ "$(wc -l < "$work/bad.rpt")" -eq 3 ] &&
     grep -q "at (20[01][0-9]\." "$work/bad.rpt" &&
     grep -q "at (24[01][0-9]\." "$work/bad.rpt" &&
     grep -q "at (28[01][0-9]\." "$work/bad.rpt"; then
  passed=$((passed + 1))
else
  echo "TM2.bR check failed on the bad layout, but not on the planted faults alone:"
  cat "$work/bad.rpt"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
