#!/usr/bin/env bash
# The flow's settings must stop a 150 MHz session whose constraints are not at 6.666 ns, and let the
# grade, a base with spares and the 137 MHz sign-off view through.
set -uo pipefail
work=${1:-build}/check_tests/grade_guard
mkdir -p "$work"
echo 'source flow/settings.tcl; puts "settings: grade $grade, view $signoff_view, spares $spare_cells"' > "$work/settings.tcl"
failed=0

run() {
  env "$@" openroad -exit -no_init "$work/settings.tcl" 2>&1
}

for period in 7.299 6.6 ""; do
  if out=$(run ZSR_GRADE=150 ${period:+ZSR_CORE_PERIOD=$period}); then
    echo "grade guard: a 150 MHz session at period '${period}' went through"
    failed=1
  else
    echo "expected: $(echo "$out" | grep -m 1 -o 'grade 150 needs.*')"
  fi
done
if ! out=$(run ZSR_GRADE=137 ZSR_SPARES=1); then
  echo "expected: $(echo "$out" | grep -m 1 -o 'a base with spare cells.*')"
else
  echo "grade guard: a base with spares at 137 MHz went through"
  failed=1
fi
for case in "ZSR_GRADE=150 ZSR_CORE_PERIOD=6.666" "ZSR_GRADE=150 ZSR_CORE_PERIOD=6.666 ZSR_SPARES=1 ZSR_BUILD=build/spare" \
  "ZSR_GRADE=137 ZSR_TIMING_VIEW=signoff ZSR_CORE_PERIOD=7.299" ""; do
  if out=$(run $case); then
    echo "$out" | grep "^settings:"
  else
    echo "grade guard: '$case' stopped: $(echo "$out" | tail -n 1)"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "grade guard test: passed" || { echo "grade guard test: FAILED"; exit 1; }
