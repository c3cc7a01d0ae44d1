#!/usr/bin/env bash
# Each power check must fail on an input that breaks what it checks.
set -euo pipefail
build=$1
layout_def=$2
place_db=$3
spef=$4
work=$build/power_tests
mkdir -p "$work"
passed=0
failed=0

expect_fail() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "$name: the check passed a broken input"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$log"; then
    passed=$((passed + 1))
  else
    echo "$name: the check failed, but not for the planted fault:"
    tail -n 3 "$log"
    failed=$((failed + 1))
  fi
}

python3 tests/cases/power_cases.py signoff/zsr_chip_common.toml "$layout_def" "$work" "$spef" > "$work/cases.log"
GOOD_DB=$place_db BAD_DB=$work/hold_heavy.odb $POWER_LAYOUT_TOOL -exit tests/cases/hold_heavy.tcl \
  > "$work/hold_heavy.log" 2>&1

expect_fail "feed points" "^FAIL VDD: the configuration has" "$work/stale_sources.log" \
  openroad -no_init -exit -python scripts/supply_sources.py "$layout_def" "$work/sources_stale" \
  --check "$work/stale_sources.toml"
expect_fail "supply pads" "^FAIL found 11 core supply pads" "$work/lost_pad.log" \
  openroad -no_init -exit -python scripts/supply_sources.py "$work/lost_pad.def" "$work/sources_lost"
expect_fail "wire capacitance" "^FAIL 1 of [0-9]+ routed nets have no wire capacitance, such as clknet_leaf_0_u_core__1708_" \
  "$work/spef_gap.log" \
  env POWER_DEF="$layout_def" POWER_MODE=shift POWER_OUT="$work/spef_gap" POWER_SPEF="$work/spef_gap.spef" \
  openroad -no_init -threads 4 -exit scripts/power_analysis.tcl
expect_fail "IR load" "^FAIL instances not in the layout: 1 of 1 " "$work/ir_unknown.log" \
  env POWER_DEF="$layout_def" POWER_OUT="$work/ir_unknown" POWER_SOURCES="$work/sources_stale" \
  openroad -no_init -exit scripts/ir_analysis.tcl
expect_fail "IR limit" "^FAIL shift VSS: 2.400 %" "$work/ir_over.log" \
  python3 scripts/ir_check.py func "$work/ir_unscaled.tsv" shift "$work/ir_over.tsv"
expect_fail "IR power multiple" "^FAIL func VDD: 0.926 % .* at 1.00 times" "$work/ir_unscaled.log" \
  python3 scripts/ir_check.py func "$work/ir_unscaled.tsv"
expect_fail "power between frames" "^FAIL .* ratio 20.00 %" "$work/idle_busy.log" \
  python3 scripts/idle_ratio.py "$work/idle_busy.tsv" "$work/full_load.tsv" "$work/idle_ratio.tsv"
expect_fail "hold area" "^FAIL hold buffers in hold_heavy.odb: .* 10\.[0-9]+ %" "$work/hold_area.log" \
  env HOLD_DB="$work/hold_heavy.odb" HOLD_REPORT="$work/hold_area.tsv" \
  $POWER_LAYOUT_TOOL -exit scripts/hold_area.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
