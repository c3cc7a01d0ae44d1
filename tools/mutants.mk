# Mutant 101 of the sign-off mutant check: the scanner variant bench and the page writer proof

VARIANT_DIR := $(BUILD)/mutants
VARIANT_COPIES := $(VARIANT_DIR)/copies
VARIANT_CYCLES ?= 2000000
VARIANT_SEEDS ?= 1 2 3 4
VARIANT_SOURCES := rtl/zsr_pkg.sv rtl/clock_gate.sv rtl/reset_release.sv rtl/scanner.sv \
  tests/mutants/scanner_harness.sv tests/mutants/scanner_variant_tb.sv \
  $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v
VARIANT_SIM := poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --top scanner_variant_tb \
  +cycles=$(VARIANT_CYCLES) $(VARIANT_SOURCES)

.PHONY: mutant-check mutant-proof

# The mutant passes every seed, as does the copy on the last edge that serves. The late copy and
# the rewritten page record must each fail on a compared output.
mutant-check: tests/mutants/make_variants.sh $(VARIANT_SOURCES) rtl/page_writer.sv
	tests/mutants/make_variants.sh $(VARIANT_COPIES)
	for seed in $(VARIANT_SEEDS); do \
	  $(VARIANT_SIM) --seed $$seed rtl/page_writer.sv $(VARIANT_COPIES)/scanner_mutant.sv \
	    > $(VARIANT_DIR)/mutant_seed$$seed.log 2>&1 || { tail -n 8 $(VARIANT_DIR)/mutant_seed$$seed.log; exit 1; }; \
	  grep -A 5 "^starts" $(VARIANT_DIR)/mutant_seed$$seed.log; \
	done
	$(VARIANT_SIM) --seed 1 rtl/page_writer.sv $(VARIANT_COPIES)/scanner_last_edge.sv \
	  > $(VARIANT_DIR)/last_edge.log 2>&1 || { tail -n 8 $(VARIANT_DIR)/last_edge.log; exit 1; }
	@tail -n 1 $(VARIANT_DIR)/last_edge.log
	if $(VARIANT_SIM) --seed 1 rtl/page_writer.sv $(VARIANT_COPIES)/scanner_late.sv \
	  > $(VARIANT_DIR)/late.log 2>&1; then echo "the late threshold copy passed"; exit 1; fi
	grep -m 1 "^DIFF" $(VARIANT_DIR)/late.log
	if $(VARIANT_SIM) --seed 1 $(VARIANT_COPIES)/page_writer_rewrite.sv $(VARIANT_COPIES)/scanner_mutant.sv \
	  > $(VARIANT_DIR)/rewrite.log 2>&1; then echo "the mutant passed beside a rewritten page record"; exit 1; fi
	grep -m 1 "^DIFF" $(VARIANT_DIR)/rewrite.log
	@echo "mutant check passed: mutant 101 equal to the design on seeds $(VARIANT_SEEDS), the last-edge copy on seed 1, both planted changes caught"

check: mutant-check

# The proof reads copies without the RTL assertions, since the formal reader takes no implication.
mutant-proof: tests/mutants/make_variants.sh tests/mutants/page_writer_proof.sv tests/mutants/page_writer_proof.sby rtl/page_writer.sv
	tests/mutants/make_variants.sh $(VARIANT_COPIES)
	cp rtl/zsr_pkg.sv tests/mutants/page_writer_proof.sv tests/mutants/page_writer_proof.sby $(VARIANT_COPIES)/
	cd $(VARIANT_COPIES) && sby -f -j 2 page_writer_proof.sby > page_writer_proof.log 2>&1 \
	  || { grep -E "summary|DONE" page_writer_proof.log; exit 1; }
	@grep -E "DONE|failed assertion" $(VARIANT_COPIES)/page_writer_proof.log
