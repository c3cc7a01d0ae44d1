# Scan groups and chains: their description and the own scan checks

SCAN_CHECK_DIR ?= $(BUILD)/scan_check
# The checks trace their own description, and the hand-off its own from the final layout.
SCAN_DESCRIPTION = $(SCAN_CHECK_DIR)/scan_chains.txt
# The description and the checks read the placed layout until a later stage names its own.
SCAN_CHAIN_DB ?= $(PLACE_DB)
SCAN_DEF ?= $(LAYOUT_DIR)/3_place.def
SCAN_NETLIST ?= $(LAYOUT_DIR)/3_place.v

# SCAN_SPARES names a file of the unused spare flops, one a line, and stays empty for a layout
# without spares. Given a spare table, the list is made from it, less the spares that a metal
# change's edit list names.
SCAN_SPARE_TABLE ?=
SCAN_SPARE_EDITS ?=
ifneq ($(SCAN_SPARE_TABLE),)
SCAN_SPARES ?= $(SCAN_CHECK_DIR)/spare_flops.txt
endif

CELL_MODELS := $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIB)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
# The netlist runs from unknown state on the kit's models without their timing. The SRAM model
# behaves only with FUNCTIONAL defined.
NETLIST_SIM := poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4

.PHONY: scan-chains scan-check scan-groups scan-shift reset-check scan-tests

# The stitch runs inside the placement step.
$(LAYOUT_DIR)/3_place.stamp: flow/scan_stitch.tcl

scan-chains: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): flow/scan_chains.tcl flow/settings.tcl $(SCAN_CHAIN_DB)
	@mkdir -p $(SCAN_CHECK_DIR)
	ZSR_CHAIN_DB=$(SCAN_CHAIN_DB) ZSR_HANDOFF=$(SCAN_CHECK_DIR) laypnr -exit flow/scan_chains.tcl \
	  > $(SCAN_CHECK_DIR)/scan_chains.log 2>&1 || { tail -n 3 $(SCAN_CHECK_DIR)/scan_chains.log; exit 1; }
	@grep "^chain" $(SCAN_CHECK_DIR)/scan_chains.log

scan-check: scan-groups scan-shift reset-check

scan-groups: $(SCAN_DEF) $(SCAN_SPARES)
	@mkdir -p $(SCAN_CHECK_DIR)
	CHECK_DEF=$(SCAN_DEF) CHECK_SPARES=$(SCAN_SPARES) openroad -exit -no_init scripts/check_scan_groups.tcl \
	  > $(SCAN_CHECK_DIR)/groups.log 2>&1 || { grep -E "^(FAIL|PASS)|scan flops" $(SCAN_CHECK_DIR)/groups.log; exit 1; }
	@grep -E "^(FAIL|PASS)|scan flops|unused spare flops|scan group check" $(SCAN_CHECK_DIR)/groups.log

ifneq ($(SCAN_SPARE_TABLE),)
$(SCAN_CHECK_DIR)/spare_flops.txt: $(SCAN_SPARE_TABLE) $(SCAN_SPARE_EDITS)
	@mkdir -p $(@D)
	awk -F '\t' 'FILENAME != "$(SCAN_SPARE_TABLE)" { for (i = 1; i <= NF; i++) used[$$i] = 1; next } \
	  FNR > 1 && $$2 ~ /^sg13g2_sdf/ && !($$1 in used) { print $$1 }' $(SCAN_SPARE_EDITS) $(SCAN_SPARE_TABLE) > $@
endif

# Each chain's length comes from the description as a plusarg.
scan-shift: scripts/scan_shift_tb.sv $(SCAN_DESCRIPTION) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CHECK_DIR)
	$(NETLIST_SIM) --top scan_shift_tb scripts/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) \
	  $$(awk 'NF == 6 && $$1 ~ /^[0-9]+$$/ { printf "+length_%d=%d ", 4 * $$1 + $$2, $$5 }' $(SCAN_DESCRIPTION)) \
	  > $(SCAN_CHECK_DIR)/shift.log 2>&1 || { grep -v " 0 wrong" $(SCAN_CHECK_DIR)/shift.log | tail -n 12; exit 1; }
	@grep -E "^chain|scan shift" $(SCAN_CHECK_DIR)/shift.log

reset-check: scripts/reset_x_tb.sv $(SCAN_NETLIST)
	@mkdir -p $(SCAN_CHECK_DIR)
	$(NETLIST_SIM) --top reset_x_tb scripts/reset_x_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) \
	  > $(SCAN_CHECK_DIR)/reset.log 2>&1 || { tail -n 4 $(SCAN_CHECK_DIR)/reset.log; exit 1; }
	@tail -n 2 $(SCAN_CHECK_DIR)/reset.log

# Release 1.6 on, flops without a reset are marked unknown (ZSR_MARK_NO_RESET=1). The check holds a
# description's marks and count against the layout it describes.
SCAN_UNKNOWN_DESCRIPTION ?= $(SCAN_DESCRIPTION)

scan-unknown-check: $(SCAN_DEF) $(SCAN_UNKNOWN_DESCRIPTION)
	@mkdir -p $(SCAN_CHECK_DIR)
	ZSR_CHAIN_DEF=$(SCAN_DEF) ZSR_SCAN_CHECK=$(SCAN_UNKNOWN_DESCRIPTION) laypnr -exit flow/scan_chains.tcl \
	  > $(SCAN_CHECK_DIR)/unknown_check.log 2>&1 || { grep -E "^FAIL|Error" $(SCAN_CHECK_DIR)/unknown_check.log | head -n 8; exit 1; }
	@grep "^PASS" $(SCAN_CHECK_DIR)/unknown_check.log

# Each scan check must fail on a layout that breaks what it checks.
scan-tests: $(SCAN_DESCRIPTION)
	tests/scan_tests.sh $(BUILD)

# Scan errata of releases 1.3 and 1.4, whose descriptions mark the threshold bit alone. Each is traced
# from the release's final DEF, which must carry the released checksum, against its committed
# description. make scan-errata copies them beside that description.
SCAN_ERRATA_DIR := $(BUILD)/errata
SCAN_ERRATA_RELEASES := release-1.3 grade-150
SCAN_ERRATA_FILES := $(foreach release,$(SCAN_ERRATA_RELEASES),$(SCAN_ERRATA_DIR)/$(release)/scan_errata.txt)
errata_def_release-1.3 := $(BUILD)/r13/layout/final.def
errata_env_release-1.3 := ZSR_RELEASE=1.3
errata_def_grade-150 := $(BUILD)/g150/layout/final.def
errata_env_grade-150 := ZSR_GRADE=150 ZSR_CORE_PERIOD=6.666
release_def_sum = $(word 1,$(subst :, ,$(filter %:$(1),$(RELEASE_DEF_SUMS))))
scan_errata_compare = for release in $(SCAN_ERRATA_RELEASES); do \
	  diff -u $(1)/$$release/scan_errata.txt $(SCAN_ERRATA_DIR)/$$release/scan_errata.txt || exit 1; done

.PHONY: scan-unknown-check scan-errata scan-errata-check scan-errata-check-test

$(SCAN_ERRATA_DIR)/%/scan_errata.txt: flow/scan_chains.tcl flow/settings.tcl handoff/%/scan_chains.txt FORCE
	@mkdir -p $(@D)
	@printf '%s  %s\n' $(call release_def_sum,$(errata_def_$*)) $(errata_def_$*) | sha256sum -c --quiet
	$(errata_env_$*) ZSR_CHAIN_DEF=$(errata_def_$*) ZSR_SCAN_ERRATA=handoff/$*/scan_chains.txt ZSR_HANDOFF=$(@D) \
	  laypnr -exit flow/scan_chains.tcl > $(@D)/scan_errata.log 2>&1 || { tail -n 3 $(@D)/scan_errata.log; exit 1; }
	@grep "^errata" $(@D)/scan_errata.log

scan-errata: $(SCAN_ERRATA_FILES)
	for release in $(SCAN_ERRATA_RELEASES); do cp $(SCAN_ERRATA_DIR)/$$release/scan_errata.txt handoff/$$release/; done

scan-errata-check: $(SCAN_ERRATA_FILES)
	@$(call scan_errata_compare,handoff)
	@echo "scan errata: the committed copies match their rebuild"

# The compare must fail on committed copies that have lost their last flop.
scan-errata-check-test: $(SCAN_ERRATA_FILES)
	@rm -rf $(SCAN_ERRATA_DIR)/short
	@for release in $(SCAN_ERRATA_RELEASES); do mkdir -p $(SCAN_ERRATA_DIR)/short/$$release; \
	  sed '$$d' handoff/$$release/scan_errata.txt > $(SCAN_ERRATA_DIR)/short/$$release/scan_errata.txt; done
	@if ( $(call scan_errata_compare,$(SCAN_ERRATA_DIR)/short) ) > $(SCAN_ERRATA_DIR)/short/compare.log 2>&1; then \
	  echo "scan errata check: passed copies with a flop left out"; exit 1; fi
	@grep -m 1 "^+[0-9]" $(SCAN_ERRATA_DIR)/short/compare.log | sed 's/^/expected: /'
	@grep -q "^+[0-9]" $(SCAN_ERRATA_DIR)/short/compare.log

# The releases' final DEFs are checked once every lane of make signoff is done, and so are the
# errata traced from them.
release-defs-check: scan-errata-check
release-defs-check-test: scan-errata-check-test

check-tests: scan-tests
check: scan-chains scan-check
