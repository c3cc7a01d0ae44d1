#!/usr/bin/env bash
# Changed copies of the scanner and the page writer for the scanner variant bench and the page
# writer proof
# Words: the folder that gets the copies.
set -euo pipefail
out=$1
mkdir -p "$out"

# The variant scanner is renamed and loses its assertions, as in the mutant check.
variant() {
  sed -e 's/^module scanner$/module scanner_variant/' -e '/assert property/d' rtl/scanner.sv |
    sed "/if (start) begin/{N;s/if (start) begin\(\n *threshold <=\)/if ($1) begin\1/}"
}

# The design's scanner and page writer without their assertions, for a reader that takes no
# implication
sed '/assert property/d' rtl/scanner.sv > "$out/scanner_design.sv"
sed '/assert property/d' rtl/page_writer.sv > "$out/page_writer_design.sv"

# mutant 101
variant '!start' > "$out/scanner_mutant.sv"

# The threshold copied at each read that leaves the SRAM, the last edge that serves a part's first
# compare, and at each compare, one edge after it, which is planted to fail.
variant 'sram_valid' > "$out/scanner_last_edge.sv"
variant 'data_valid' > "$out/scanner_late.sv"

# planted: every opening writes both page records, so a full page's record changes under its scan
sed 's/page_record\[fill_page\] <= opened_record;/page_record <= {2{opened_record}};/' "$out/page_writer_design.sv" \
  > "$out/page_writer_rewrite.sv"

grep -q "if (!start) begin" "$out/scanner_mutant.sv"
grep -q "if (sram_valid) begin" "$out/scanner_last_edge.sv"
grep -q "if (data_valid) begin" "$out/scanner_late.sv"
grep -q "page_record <= {2{opened_record}};" "$out/page_writer_rewrite.sv"
