#!/usr/bin/env bash
# The shift analysis must fail on a clock gate without a rate or with the wrong one.
set -euo pipefail
layout_def=$1
work=$2
mkdir -p "$work"
passed=0
failed=0

expect_fail() {
  local name=$1 pattern=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then
    echo "$name: the shift analysis passed a broken input"
    failed=$((failed + 1))
  elif grep -q -E "$pattern" "$log"; then
    passed=$((passed + 1))
  else
    echo "$name: the shift analysis failed, but not for the planted fault:"
    grep -E "^(FAIL|Error)" "$log" | head -n 3 || tail -n 3 "$log"
    failed=$((failed + 1))
  fi
}

shift_analysis() {
  env POWER_DEF="$1" POWER_MODE=shift POWER_OUT="$work/$2" "${@:3}" \
    openroad -no_init -threads 4 -exit scripts/power_analysis.tcl
}

# layouts with one clock gate pin moved
rewire() {
  env GOOD_DEF="$layout_def" BAD_DEF="$work/$1.def" "${@:2}" \
    openroad -no_init -exit tests/cases/shift_rates/rewire_gate.tcl > "$work/$1_rewire.log" 2>&1
}
rewire unknown_enable GATE_NAME='u_core/u_clock_divider_gate*' DRIVER='u_core/u_chip_reset_sync/*'
rewire page_clock GATE_NAME='u_core/u_input_bank/u_page0_clock_gate*' GATE_PIN=CLK

expect_fail "page gate at the group rate" "^FAIL u_core/u_input_bank/u_page0_clock_gate/u_cell with SCE held high has GCLK at 25.00 MHz" \
  "$work/group_rate.log" shift_analysis "$layout_def" group_rate POWER_SHIFT_FAULT=1
expect_fail "unknown test enable" "^FAIL clock gate without a shift rate: u_core/u_clock_divider_gate/u_cell has SCE driven by u_core/u_chip_reset_sync/" \
  "$work/unknown_enable.log" shift_analysis "$work/unknown_enable.def" unknown_enable
expect_fail "page gate off the root" "^FAIL clock gate without a shift rate: u_core/u_input_bank/u_page0_clock_gate/u_cell has SCE held high and CLK driven by neither" \
  "$work/page_clock.log" shift_analysis "$work/page_clock.def" page_clock

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
