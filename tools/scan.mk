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

# Each scan check must fail on a layout that breaks what it checks.
scan-tests: $(SCAN_DESCRIPTION)
	tests/scan_tests.sh $(BUILD)

check-tests: scan-tests
check: scan-chains scan-check
