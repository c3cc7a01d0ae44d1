# Release 1.3's hand-off views, their committed copies and the Liberty read-back

R13_HANDOFF_DIR := $(R13_BUILD)/handoff
R13_READBACK_DIR := $(R13_HANDOFF_DIR)/readback
R13_HANDOFF_SPEFS := $(foreach rc,max nom min,$(R13_HANDOFF_DIR)/zsr_chip_$(rc).spef)
R13_HANDOFF_IR := $(foreach mode,func shift,$(foreach net,VDD VSS,ir_$(mode)_$(net).png ir_$(mode)_$(net).tsv))
R13_HANDOFF_SMALL := $(filter-out $(R13_HANDOFF_IR),$(HANDOFF_SMALL))
R13_HANDOFF_VIEWS := $(R13_HANDOFF_DIR)/zsr_chip.gds $(R13_HANDOFF_DIR)/zsr_chip.v $(R13_HANDOFF_SPEFS) \
  $(addprefix $(R13_HANDOFF_DIR)/,$(R13_HANDOFF_SMALL))
R13_COMMITTED := handoff/release-1.3
R13_SIGNOFF_FUNC_TIMING ?= $(BUILD)/signoff/zsr_chip_r13/timing/func
# Every session reads release 1.3's database and its timing view, with the pad nets on the bond pad.
R13_VIEW_ENV := ZSR_BUILD=$(R13_BUILD) ZSR_RELEASE=1.3 ZSR_PAD_NETS=bond_pad

.PHONY: r13-handoff r13-handoff-update r13-power-check r13-scan-def-check r13-readback r13-readback-test r13-scan-tests

r13-handoff: $(R13_HANDOFF_VIEWS) r13-power-check r13-scan-def-check

r13-handoff-update: r13-handoff
	@mkdir -p $(R13_COMMITTED)
	cp $(addprefix $(R13_HANDOFF_DIR)/,$(HANDOFF_SMALL)) $(R13_COMMITTED)/

# The IR maps come from the power check of release 1.3's layout, on the patched bench's activity.
r13-power-check: $(R13_DEF) eco-source
	$(MAKE) power-check POWER_DEF=$(R13_DEF) POWER_NETLIST=$(R13_LAYOUT_DIR)/final.v HOLD_DB=$(R13_FINAL_DB) \
	  POWER_DIR=$(R13_BUILD)/power POWER_HANDOFF=$(R13_HANDOFF_DIR) BENCH_FILES="$(ECO_BENCH_FILES)"

$(R13_HANDOFF_DIR)/zsr_chip.gds: $(R13_DEF)
	$(MAKE) $(R13_GDS) GDS_DEF=$(R13_DEF) GDS_DIR=$(R13_BUILD)/gds
	@mkdir -p $(@D)
	cp $(R13_GDS) $@

$(R13_HANDOFF_DIR)/zsr_chip.v: $(R13_FINAL_DB)
	@mkdir -p $(@D)
	cp $(R13_LAYOUT_DIR)/final.v $@

$(R13_HANDOFF_DIR)/zsr_chip.lef: flow/handoff.tcl $(R13_FINAL_DB)
	@mkdir -p $(@D)
	$(R13_VIEW_ENV) ZSR_VIEW=lef laypnr -exit flow/handoff.tcl > $(R13_HANDOFF_DIR)/lef.log 2>&1 \
	  || { tail -n 3 $(R13_HANDOFF_DIR)/lef.log; exit 1; }

$(R13_HANDOFF_SPEFS): $(R13_HANDOFF_DIR)/zsr_chip_%.spef: flow/handoff.tcl flow/pad_nets.tcl flow/release13.tcl $(R13_FINAL_DB)
	@mkdir -p $(@D)
	$(R13_VIEW_ENV) ZSR_VIEW=spef_$* laypnr -exit flow/handoff.tcl > $(R13_HANDOFF_DIR)/spef_$*.log 2>&1 \
	  || { tail -n 3 $(R13_HANDOFF_DIR)/spef_$*.log; exit 1; }

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(R13_HANDOFF_DIR)/zsr_chip_$(corner).lib $(R13_READBACK_DIR)/flat_$(corner).tsv: \
  $(R13_HANDOFF_DIR)/zsr_chip_$(call rc_of,$(corner)).spef))

$(R13_HANDOFF_DIR)/zsr_chip_%.lib: flow/handoff.tcl $(SDC_FILES) $(R13_FINAL_DB)
	@mkdir -p $(@D)
	$(R13_VIEW_ENV) ZSR_VIEW=lib_$* ZSR_SPEF=$(filter %.spef,$^) laypnr -exit flow/handoff.tcl \
	  > $(R13_HANDOFF_DIR)/lib_$*.log 2>&1 || { tail -n 3 $(R13_HANDOFF_DIR)/lib_$*.log; exit 1; }

$(R13_HANDOFF_DIR)/zsr_chip_%.sdc: flow/handoff.tcl $(SDC_FILES) $(R13_FINAL_DB)
	@mkdir -p $(@D)
	$(R13_VIEW_ENV) ZSR_VIEW=sdc_$* laypnr -exit flow/handoff.tcl > $(R13_HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -n 3 $(R13_HANDOFF_DIR)/sdc_$*.log; exit 1; }

$(R13_HANDOFF_DIR)/scan_chains.txt: flow/scan_chains.tcl flow/settings.tcl $(R13_FINAL_DB)
	@mkdir -p $(@D)
	ZSR_RELEASE=1.3 ZSR_CHAIN_DB=$(R13_FINAL_DB) ZSR_HANDOFF=$(R13_HANDOFF_DIR) laypnr -exit flow/scan_chains.tcl \
	  > $(R13_HANDOFF_DIR)/scan_chains.log 2>&1 || { tail -n 3 $(R13_HANDOFF_DIR)/scan_chains.log; exit 1; }
	@grep "^marked" $(R13_HANDOFF_DIR)/scan_chains.log

$(R13_HANDOFF_DIR)/scan_chains.def: $(R13_HANDOFF_DIR)/scan_chains.txt

# The DEF reader must take the scan description into the layout it was traced from.
r13-scan-def-check: scripts/scan_def_check.tcl $(R13_HANDOFF_DIR)/scan_chains.def $(R13_DEF)
	CHECK_DEF=$(R13_DEF) CHECK_SCAN_DEF=$(R13_HANDOFF_DIR)/scan_chains.def openroad -exit -no_init scripts/scan_def_check.tcl \
	  > $(R13_HANDOFF_DIR)/scan_def_check.log 2>&1 || { grep -E "^FAIL|ERROR" $(R13_HANDOFF_DIR)/scan_def_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(R13_HANDOFF_DIR)/scan_def_check.log

# The mark must fail on release 1.1's layout, whose threshold[0] stores its bit as it is, and the DEF
# check on the committed description of release 1.1, whose cells are written in the rejected form.
SCAN_TEST_DIR := $(BUILD)/check_tests/r13_scan

r13-scan-tests: $(FINAL_DB) $(LAYOUT_DIR)/final.def scripts/scan_def_check.tcl
	@mkdir -p $(SCAN_TEST_DIR)
	@if ZSR_RELEASE=1.3 ZSR_CHAIN_DB=$(FINAL_DB) ZSR_HANDOFF=$(SCAN_TEST_DIR) laypnr -exit flow/scan_chains.tcl \
	  > $(SCAN_TEST_DIR)/scan_chains.log 2>&1; then \
	  echo "scan mark: passed release 1.1's layout"; exit 1; fi
	@grep -m 1 "threshold\[0\].* not one inverter" $(SCAN_TEST_DIR)/scan_chains.log | sed 's/^/expected: /'
	@grep -q "threshold\[0\].* not one inverter" $(SCAN_TEST_DIR)/scan_chains.log
	@if CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_SCAN_DEF=handoff/scan_chains.def openroad -exit -no_init scripts/scan_def_check.tcl \
	  > $(SCAN_TEST_DIR)/scan_def_check.log 2>&1; then \
	  echo "scan DEF check: passed release 1.1's committed description"; exit 1; fi
	@grep -m 1 -E "^FAIL|DEFPARS" $(SCAN_TEST_DIR)/scan_def_check.log | sed 's/^/expected: /'
	@grep -q -E "^FAIL|DEFPARS" $(SCAN_TEST_DIR)/scan_def_check.log

# Liberty read-back of release 1.3. Its flat sessions time the cells on the kit's Liberty, as the
# views do, and its own final reports are at the corner's RC, so they are held to the flat session.
# The -ignore_clock_latency bounds are judged on the flat timing.
R13_READBACK_TABLES := $(foreach corner,$(HANDOFF_CORNERS),$(foreach table,model flat nominal,$(R13_READBACK_DIR)/$(table)_$(corner).tsv))
R13_READBACK_OPTIONS := --reports-at-corner --judge-bounds

r13-readback: scripts/port_readback.py $(R13_READBACK_TABLES) $(foreach corner,$(HANDOFF_CORNERS),$(R13_LAYOUT_DIR)/final_timing_func_$(corner).rpt)
	python3 scripts/port_readback.py $(R13_READBACK_OPTIONS) $(R13_READBACK_DIR) $(R13_LAYOUT_DIR) $(R13_SIGNOFF_FUNC_TIMING) \
	  $(HANDOFF_CORNERS) > $(R13_READBACK_DIR)/readback.txt; status=$$?; \
	  grep -E "^(PASS|FAIL)|^clock-to-output|^flat clock|^bound|^final_timing" $(R13_READBACK_DIR)/readback.txt; exit $$status

$(R13_READBACK_DIR)/model_%.tsv: scripts/port_timing.tcl $(SDC_FILES) $(R13_HANDOFF_DIR)/zsr_chip_%.lib $(R13_HANDOFF_DIR)/zsr_chip.lef
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_MODEL=$(R13_HANDOFF_DIR)/zsr_chip_$*.lib PORT_OUT=$@ openroad -exit -no_init scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

$(R13_READBACK_DIR)/flat_%.tsv: scripts/port_timing.tcl $(SDC_FILES) $(R13_FINAL_DB)
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_DB=$(R13_FINAL_DB) PORT_SPEF=$(filter %.spef,$^) PORT_OUT=$@ laypnr -exit scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

$(R13_READBACK_DIR)/nominal_%.tsv: scripts/port_timing.tcl $(SDC_FILES) $(R13_FINAL_DB) $(R13_HANDOFF_DIR)/zsr_chip_nom.spef
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_DB=$(R13_FINAL_DB) PORT_SPEF=$(filter %.spef,$^) PORT_OUT=$@ laypnr -exit scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

r13-readback-test: $(foreach table,model flat nominal,$(R13_READBACK_DIR)/$(table)_fast.tsv) $(R13_READBACK_DIR)/flat_slow.tsv \
  $(R13_HANDOFF_DIR)/zsr_chip_slow.lib
	READBACK_OPTIONS="$(R13_READBACK_OPTIONS)" tests/readback_test.sh $(BUILD) $(R13_SIGNOFF_FUNC_TIMING) $(R13_HANDOFF_DIR) $(R13_LAYOUT_DIR)
