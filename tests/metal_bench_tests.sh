#!/usr/bin/env bash
# make metal-released-bench must pass the metal ECO's sources and fail a chip of revision 0, a wrong
# revision, a CRC that leaves the revision out and an entry that differs as well.
set -euo pipefail
build=${1:-build}
work=$build/check_tests/metal_bench
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# the package first, as in the Makefile
source_list() {
  echo "$1/zsr_pkg.sv"
  ls "$1"/*.sv | grep -v "/zsr_pkg.sv$"
}

run_target() {
  local name=$1 sources=$2
  shift 2
  make -s metal-released-bench BUILD="$build" METAL_BENCH_DIR="$work/$name" \
    METAL_BENCH_SOURCES="$(source_list "$sources" | tr '\n' ' ')" "$@" > "$work/$name.log" 2>&1
}

# Runs the target on a set of sources; it must fail with the given message.
expect_failure() {
  local name=$1 sources=$2 message=$3
  shift 3
  if run_target "$name" "$sources" "$@"; then
    echo "metal-released-bench passed the $name sources"
    failed=$((failed + 1))
  elif grep -qE "$message" "$work/$name.log"; then
    passed=$((passed + 1))
  else
    echo "metal-released-bench failed on the $name sources, but not with: $message"
    tail -n 4 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# A copy of the ECO's sources with one line changed by sed; the change must take.
mutant() {
  local name=$1 file=$2 expression=$3
  mkdir -p "$work/$name"
  cp "$build"/metal/source/rtl/*.sv "$work/$name/"
  sed -i "$expression" "$work/$name/$file"
  if cmp -s "$work/$name/$file" "$build/metal/source/rtl/$file"; then
    echo "the line to change was not found in the $name copy of $file"
    failed=$((failed + 1))
    return 1
  fi
}

expect_pass() {
  local name=$1
  shift
  if run_target "$name" "$build/metal/source/rtl" "$@"; then
    passed=$((passed + 1))
  else
    echo "metal-released-bench failed on the ECO's sources in the $name case"
    tail -n 4 "$work/$name.log"
    failed=$((failed + 1))
  fi
}

# The core reset run cuts its first frame off, so the watch judges the next one.
expect_pass metal
expect_pass metal_core_reset METAL_BENCH_RUN=core_reset

expect_failure base "$build/spare/source/rtl" "release 1.2's bench passed"
expect_failure release_1_1 rtl "^expected: RELEASED BENCH OTHER MISMATCH: the first failure is not at word 2"
expect_failure watch_revision_2 "$build/metal/source/rtl" "^expected: RELEASED BENCH OTHER MISMATCH: word 2 shows revision 1, expected 2" \
  METAL_BENCH_PLUSARGS=+watch_revision=2

# The header's CRC step takes word 2 without the revision.
if mutant crc_without_revision run_length_coder.sv \
  "0,/crc <= crc_step(crc, word);/s//crc <= crc_step(crc, header_index == 2'd2 ? {4'h0, word[11:0]} : word);/"; then
  expect_failure crc_without_revision "$work/crc_without_revision" \
    "^expected: RELEASED BENCH OTHER MISMATCH: the CRC word is not the CRC of the words as sent"
fi

# Every entry's count has its lowest bit inverted, in both forms.
if mutant entry_count run_length_coder.sv "s/, entry_count}/, entry_count ^ 12'h001}/g"; then
  expect_failure entry_count "$work/entry_count" \
    "^expected: RELEASED BENCH OTHER MISMATCH: words other than word 2 and the CRC differ"
  expect_failure entry_count_cut_off "$work/entry_count" \
    "^expected: RELEASED BENCH OTHER MISMATCH: word [0-9]+ of a frame cut off by a reset differs" METAL_BENCH_RUN=core_reset
fi

# Word 2 carries a threshold with its lowest bit inverted.
if mutant threshold_word run_length_coder.sv "s/2'd2: word = {revision, record.threshold};/2'd2: word = {revision, record.threshold ^ 12'h001};/"; then
  expect_failure threshold_word "$work/threshold_word" \
    "^expected: RELEASED BENCH OTHER MISMATCH: word 2 differs outside bits \[15:12\]"
fi

# Word 3 counts one scan cycle too many, which the bench rejects and the watch leaves to it.
if mutant scan_cycles run_length_coder.sv "s/default: word = page_scan_cycles\[page\];/default: word = page_scan_cycles[page] + 16'd1;/"; then
  expect_failure scan_cycles "$work/scan_cycles" \
    "^expected: RELEASED BENCH OTHER MISMATCH: the bench found 1 more errors in the rest of the frame"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
