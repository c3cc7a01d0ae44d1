# Release 1.7's base: the 150 MHz grade laid out again from release 1.5's function with its power
# changes and revision 2, with spare cells, by the grade's stages in a build folder of its own
# (build/r16), and the same layout timed and judged at 137 MHz (build/r16_137)

R16_BUILD := $(BUILD)/r16
R16_137_BUILD := $(BUILD)/r16_137
R16_RTL := $(patsubst rtl/%,$(R16_BUILD)/source/rtl/%,$(RTL_SOURCES))

ifeq ($(ZSR_POWER_RECOVERY),1)
# The scan description marks the flops without a reset, which shift out unknowns until loaded, and
# the bench runs for power expect revision 2.
export ZSR_POWER_RECOVERY
export ZSR_MARK_NO_RESET := 1
POWER_PLUSARGS := +revision=2

$(LAYOUT_DIR)/clock_tree.rpt: scripts/clock_tree_report.tcl $(LAYOUT_DIR)/final.odb
	ZSR_CLOCK_DB=$(LAYOUT_DIR)/final.odb ZSR_CLOCK_REPORT=$@ laypnr -exit scripts/clock_tree_report.tcl \
	  > $(LAYOUT_DIR)/clock_tree.log 2>&1 || { tail -n 3 $(LAYOUT_DIR)/clock_tree.log; rm -f $@; exit 1; }
	for corner in slow typical fast; do echo; cat $(LAYOUT_DIR)/final_clock_func_$$corner.rpt; done >> $@
	{ echo; echo "downsizing in the clock tree stage"; cat $(LAYOUT_DIR)/4_cts_sizing.rpt; } >> $@
else ifeq ($(ZSR_R16_COPY),137)
# the same layout at the 137 MHz part's period, in the sign-off view on the kit's cell Liberty
export ZSR_TIMING_VIEW := signoff
POWER_PERIOD := 7.299
POWER_PLUSARGS := +revision=2
HANDOFF_ENV := ZSR_PAD_NETS=bond_pad
READBACK_CELLS := kit
READBACK_OPTIONS := --reports-at-corner --judge-bounds
R16_150_LAYOUT ?= $(error R16_150_LAYOUT is the 150 MHz layout folder)

$(LAYOUT_DIR)/copy.stamp: $(R16_150_LAYOUT)/final.odb $(R16_150_LAYOUT)/final.def $(R16_150_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $^ $(@D)/
	touch $@

.PHONY: r16-copy
r16-copy: $(LAYOUT_DIR)/copy.stamp

# The make holds final.odb as built (make -o), so the views take the copy's stamp as their input and
# are written again when a new layout is copied in.
$(foreach view,$(HANDOFF_SMALL) $(notdir $(HANDOFF_SPEFS)),$(HANDOFF_DIR)/$(view)): $(LAYOUT_DIR)/copy.stamp
$(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt)): \
  $(LAYOUT_DIR)/copy.stamp
else
R16_MAKE = $(MAKE) --no-print-directory BUILD=$(R16_BUILD) ZSR_GRADE=150 ZSR_SPARES=1 ZSR_POWER_RECOVERY=1 \
  RTL_SOURCES="$(R16_RTL)"
R16_137_MAKE = $(MAKE) --no-print-directory -o $(R16_137_BUILD)/layout/final.odb BUILD=$(R16_137_BUILD) ZSR_GRADE=137 \
  ZSR_R16_COPY=137 ZSR_CORE_PERIOD=7.299 R16_150_LAYOUT=$(R16_BUILD)/layout RTL_SOURCES="$(R16_RTL)"
R16_LAYOUT_DIR := $(R16_BUILD)/layout
R16_FINAL_DB := $(R16_LAYOUT_DIR)/final.odb
R16_EQ_DIR := $(R16_BUILD)/eq
R16_CORES ?= 6
R16_SOURCE_TARGET := $(if $(R16_SOURCE_READY),,r16-source)
R16_BENCH_FILES := $(R16_BUILD)/source/rtl/zsr_pkg.sv $(R16_BUILD)/source/tb/zsr_model_pkg.sv \
  $(R16_BUILD)/source/tb/zsr_chip_tb.sv

.PHONY: r16-synth r16-place r16-cts r16-layout r16-timing r16-final-checks r16-map r16-equivalence \
  r16-netlist-bench r16-handoff r16-timing-check r16-signoff r16-137-signoff r16-readback r16-signoff-all \
  r16-picture r16-breakdown r16-clock-report r16-handoff-update r16-gate-share r16-equivalence-r15 \
  r16-equivalence-r15-test r16-output-phase r16-output-phase-test

r16-synth: $(R16_SOURCE_TARGET)
	$(R16_MAKE) synth

r16-place: $(R16_SOURCE_TARGET)
	$(R16_MAKE) synth place groute picture

r16-cts: $(R16_SOURCE_TARGET)
	$(R16_MAKE) $(R16_LAYOUT_DIR)/4_cts.odb

# the layout, its final timing at 150 MHz, and the same layout copied and timed at 137 MHz
r16-layout: $(R16_SOURCE_TARGET)
	$(R16_MAKE) finish final-timing gds
	$(R16_137_MAKE) r16-copy
	$(R16_137_MAKE) final-timing

r16-timing: $(R16_SOURCE_TARGET)
	$(R16_MAKE) final-timing

# The base's own checks on its final layout. The power runs take their activity from release 1.5's
# patched bench with revision 2, at both clocks.
r16-final-checks: r16-layout
	$(R16_MAKE) power-check BENCH_FILES="$(R16_BENCH_FILES)"
	$(R16_137_MAKE) power-check BENCH_FILES="$(R16_BENCH_FILES)"
	$(R16_MAKE) $(R16_LAYOUT_DIR)/spare_flops.txt
	$(R16_MAKE) scan-check SCAN_CHAIN_DB=$(R16_FINAL_DB) SCAN_DEF=$(R16_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(R16_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(R16_BUILD)/scan_check HANDOFF_DIR=$(R16_BUILD)/handoff
	$(R16_MAKE) scan-unknown-check SCAN_DEF=$(R16_LAYOUT_DIR)/final.def \
	  SCAN_UNKNOWN_DESCRIPTION=$(R16_BUILD)/handoff/scan_chains.txt SCAN_CHECK_DIR=$(R16_BUILD)/scan_check
	$(R16_MAKE) tm2-spacing ring-decks
	CHECK_DEF=$(R16_LAYOUT_DIR)/final.def CHECK_CHAINS=1 CHECK_SPARES=$(R16_LAYOUT_DIR)/spare_flops.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(R16_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(R16_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(R16_LAYOUT_DIR)/final_floorplan_check.log
	python3 scripts/threshold_cones.py check --partial $(R16_LAYOUT_DIR)/final.v > $(R16_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(R16_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(R16_LAYOUT_DIR)/cones.log
	$(MAKE) r16-output-phase r16-output-phase-test
	tests/shift_rate_tests.sh $(R16_LAYOUT_DIR)/final.def $(R16_BUILD)/check_tests/shift_rates
	python3 scripts/advance_check.py $(R16_LAYOUT_DIR)/final_clock_func_slow.rpt
	@if python3 scripts/advance_check.py tests/cases/clock_report_lead_high.rpt > /dev/null; then \
	  echo "the lead check passed a lead of 1.087 ns"; exit 1; fi
	$(MAKE) r16-map r16-equivalence r16-equivalence-r15 r16-equivalence-r15-test
	$(MAKE) r16-released-bench R16_BENCH_NETLIST=$(R16_LAYOUT_DIR)/final.v R16_BENCH_DIR=$(R16_BUILD)/released_bench_netlist

# Every core_clk path to the host pins must start at the coder's output register, which the setup
# multicycle on those pins rests on. The test plants faults in the synthesized netlist.
r16-output-phase:
	ZSR_CORE_PERIOD=6.666 PHASE_NETLIST=$(R16_LAYOUT_DIR)/final.v openroad -no_init -exit scripts/output_phase_paths.tcl \
	  > $(R16_BUILD)/output_phase_paths.log 2>&1 || { grep -E "^(FAIL|Error)" $(R16_BUILD)/output_phase_paths.log; exit 1; }
	@tail -n 2 $(R16_BUILD)/output_phase_paths.log

r16-output-phase-test:
	tests/cases/output_phase_paths/run.sh $(R16_BUILD)/synth/zsr_chip.v - $(R16_BUILD)/check_tests/output_phase_paths

# The spare map measures each register's reach to the farthest cell of its two nearest clusters and
# asks every spare flop's leaf for room for one more sink below a group gate.
R16_MAP := $(R16_BUILD)/spare_map
r16-map: scripts/spare_map.tcl scripts/spare_map_picture.py $(R16_FINAL_DB)
	@mkdir -p $(R16_MAP)
	status=0; MAP_DB=$(R16_FINAL_DB) MAP_SPARES=$(R16_LAYOUT_DIR)/spares.tsv MAP_OUT=$(R16_MAP)/spare_map.tsv MAP_FARTHEST=1 \
	  laypnr -exit -no_init scripts/spare_map.tcl > $(R16_MAP)/map.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|spare map)" $(R16_MAP)/map.log; \
	$(PYTHON_EXE) scripts/spare_map_picture.py $(R16_MAP)/spare_map.tsv $(R16_MAP)/spare_map.png || status=1; exit $$status

r16-picture: r16-layout r16-map r16-clock-report
	$(R16_MAKE) $(R16_LAYOUT_DIR)/final.png
	cp $(R16_LAYOUT_DIR)/final_small.png doc/images/zsr_chip_r16_final.png
	$(PYTHON_EXE) scripts/clock_gate_picture.py $(R16_LAYOUT_DIR)/clock_tree.rpt $(R16_MAP)/spare_map.tsv \
	  doc/images/clock_gates_r16.png
	cp $(R16_MAP)/spare_map.png doc/images/spare_map_r16.png

# Equivalence of the base's final layout with its patched RTL
r16-equivalence: $(R16_EQ_DIR)/report.json

$(R16_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(R16_BUILD)/synth/synth.stamp \
  $(R16_FINAL_DB)
	rm -rf $(R16_EQ_DIR)/in && mkdir -p $(R16_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(R16_EQ_DIR)/in/ref.v --findings $(R16_EQ_DIR)/in/ref.findings $(R16_RTL) > $(R16_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(R16_FINAL_DB) ZSR_EQ_NETLIST=$(R16_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(R16_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(R16_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(R16_EQ_DIR)/in/pads.v
	cp -r $(R16_BUILD)/synth/stages $(R16_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(R16_EQ_DIR)/job.yaml
	cd $$(realpath $(R16_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(R16_EQ_DIR)/eqcheck.out

# Equivalence of the base's final layout with release 1.5's ECO RTL: the final netlist in enable form
# (the new gates' registers on the gates' clocks with hold multiplexers, the macros' A_MEN ANDed with
# the page gates' enables) with revision 1 set by the revision ties' partners, against release 1.5's
# ECO RTL with the output register's patch alone
R16_EQ15_DIR := $(R16_BUILD)/eq_r15
R16_REFERENCE_RTL := $(patsubst rtl/%,$(R16_BUILD)/reference/rtl/%,$(RTL_SOURCES))
r16-equivalence-r15: $(R16_EQ15_DIR)/report.json

$(R16_EQ15_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl tools/eqcheck_enable_form.tcl \
  $(R16_BUILD)/synth/synth.stamp $(R16_FINAL_DB) $(R16_BUILD)/reference/patched
	rm -rf $(R16_EQ15_DIR) && mkdir -p $(R16_EQ15_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(R16_EQ15_DIR)/in/ref.v --findings $(R16_EQ15_DIR)/in/ref.findings $(R16_REFERENCE_RTL) > $(R16_EQ15_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(R16_FINAL_DB) ZSR_EQ_NETLIST=$(R16_EQ15_DIR)/in/net.v ZSR_EQ_ENABLE_FORM=1 laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(R16_EQ15_DIR)/unclone.log 2>&1 || { tail -n 3 $(R16_EQ15_DIR)/unclone.log; exit 1; }
	@grep "^enable form:" $(R16_EQ15_DIR)/unclone.log
	cp tools/eqcheck_pads.v $(R16_EQ15_DIR)/in/pads.v
	cp -r $(R16_BUILD)/synth/stages $(R16_EQ15_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(R16_EQ15_DIR)/job.yaml
	cd $$(realpath $(R16_EQ15_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(R16_EQ15_DIR)/eqcheck.out

# The same check must fail on each fault that its script can put in: revision 2 kept, the input
# word's gate held open, and a page 0 macro enabled by page 1's gate. A fault fails it when the
# checker finds the difference (NOT-EQUIVALENT) or finds no proof (INCONCLUSIVE, exit 2); the verdict
# is printed.
r16-equivalence-r15-test: $(R16_EQ15_DIR)/report.json
	status=0; for fault in keep_revision open_gate wrong_page; do \
	  dir=$(R16_EQ15_DIR)_$$fault; rm -rf $$dir && mkdir -p $$dir && cp -r $(R16_EQ15_DIR)/in $(R16_EQ15_DIR)/job.yaml $$dir/ && \
	  ZSR_EQ_DB=$(R16_FINAL_DB) ZSR_EQ_NETLIST=$$dir/in/net.v ZSR_EQ_ENABLE_FORM=1 ZSR_EQ_ENABLE_FORM_FAULT=$$fault \
	    laypnr -exit tools/eqcheck_unclone.tcl > $$dir/unclone.log 2>&1 || { tail -n 3 $$dir/unclone.log; status=1; continue; }; \
	  (cd $$(realpath $$dir) && eqcheck --config job.yaml > eqcheck.out 2>&1); rc=$$?; \
	  verdict=$$(grep -o "Verdict: [A-Z-]*" $$dir/eqcheck.out | tail -n 1); \
	  if [ $$rc -ne 0 ] && [ -n "$$verdict" ] && [ "$$verdict" != "Verdict: EQUIVALENT" ]; then \
	    echo "fault $$fault: check fails, exit $$rc, $$verdict"; \
	  else echo "FAIL fault $$fault: exit $$rc, $${verdict:-no verdict}"; status=1; fi; \
	done; exit $$status

# The patched bench, every run, on the final netlist from a random start, with revision 2
R16_BENCH_RUNS := workload idle dense backpressure config link_protocol link_reset core_reset chip_reset reset_sweep \
  test_mode overrun restart_plain restart_twice restart_link_reset restart_core_reset restart_mid_frame restart_cont \
  restart_burst restart_overrun core_reset_phase
r16-netlist-bench: r16-layout
	@mkdir -p $(R16_BUILD)/netlist_bench
	status=0; for run in $(R16_BENCH_RUNS); do \
	  $(RELEASED_BENCH_SIM) --two-state=random:1 --two-state-module zsr_chip \
	    $(R16_BUILD)/source/rtl/zsr_pkg.sv $(R16_LAYOUT_DIR)/final.v $(R16_BUILD)/source/tb/zsr_model_pkg.sv \
	    $(R16_BUILD)/source/tb/zsr_chip_tb.sv $(CELL_MODELS) +test=$$run +revision=2 > $(R16_BUILD)/netlist_bench/$$run.log 2>&1; \
	  if tail -n 1 $(R16_BUILD)/netlist_bench/$$run.log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(R16_BUILD)/netlist_bench/$$run.log; \
	  then echo "netlist bench $$run: pass"; else echo "netlist bench $$run: FAIL"; status=1; fi; \
	done; exit $$status

# Hand-off views: the 150 MHz views with the 137 MHz Liberty and SDC, the spare map and the power
# breakdown
R16_COMMITTED := handoff/release-1.7
R16_137_SMALL := $(foreach corner,$(HANDOFF_CORNERS),zsr_chip_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),zsr_chip_$(mode).sdc)

r16-handoff: r16-layout
	$(R16_MAKE) handoff BENCH_FILES="$(R16_BENCH_FILES)"
	$(R16_137_MAKE) $(addprefix $(R16_137_BUILD)/handoff/,$(R16_137_SMALL))
	python3 scripts/pad_net_check.py $(foreach rc,max nom min,$(R16_BUILD)/handoff/zsr_chip_$(rc).spef)

# The power breakdown of the base at both clocks, from the power checks' runs
R16_BREAKDOWN_TABLES := floor units classes
r16-breakdown:
	$(R16_MAKE) power-breakdown BENCH_FILES="$(R16_BENCH_FILES)"
	$(R16_137_MAKE) power-breakdown BENCH_FILES="$(R16_BENCH_FILES)"

# The clock tree stage's report: the gates and their places, the SRAM clock's lead at each corner,
# the leaves' fanout and the downsizing
r16-clock-report: r16-layout
	$(R16_MAKE) $(R16_LAYOUT_DIR)/clock_tree.rpt

# The share of the workload in which each clock gate's enable is high, from its power run; the table
# must fail on a run that lacks the gates' enables.
r16-gate-share: scripts/gate_share.py
	python3 scripts/gate_share.py $(R16_BUILD)/power/sim/workload.tcl $(R16_LAYOUT_DIR)/final.v $(R16_BUILD)/power/gate_share.tsv
	@if python3 scripts/gate_share.py tests/cases/gate_share/activity_without_enables.tcl $(R16_LAYOUT_DIR)/final.v \
	  $(R16_BUILD)/power/gate_share_test.tsv > /dev/null; then echo "the gate share passed a run without enables"; exit 1; fi

r16-handoff-update: r16-handoff r16-map r16-breakdown r16-clock-report r16-gate-share
	@mkdir -p $(R16_COMMITTED)
	cp $(addprefix $(R16_BUILD)/handoff/,$(HANDOFF_SMALL)) $(R16_COMMITTED)/
	for view in $(R16_137_SMALL); do cp $(R16_137_BUILD)/handoff/$$view $(R16_COMMITTED)/137_$$view; done
	cp $(R16_MAP)/spare_map.tsv $(R16_MAP)/spare_map.png $(R16_LAYOUT_DIR)/clock_tree.rpt $(R16_BUILD)/power/gate_share.tsv \
	  $(R16_COMMITTED)/
	for table in $(R16_BREAKDOWN_TABLES); do \
	  cp $(R16_BUILD)/power/breakdown/$$table.tsv $(R16_COMMITTED)/power_$${table}.tsv; \
	  cp $(R16_137_BUILD)/power/breakdown/$$table.tsv $(R16_COMMITTED)/137_power_$${table}.tsv; done

# Flat timing of whole modes on the hand-off SPEF of the corner's RC at both clocks, and no negative
# slack in it or in the flow's final reports
R16_FLAT := $(foreach case,$(G150_FLAT_CASES),$(R16_BUILD)/flat/$(case).tsv)
R16_137_FLAT := $(foreach case,$(G150_FLAT_CASES),$(R16_137_BUILD)/flat/$(case).tsv)
R16_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(R16_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))
R16_137_TIMING := $(subst $(R16_BUILD)/,$(R16_137_BUILD)/,$(R16_TIMING))

define r16_flat
$(1)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(R16_FINAL_DB)
	@mkdir -p $$(@D)
	$(2) ZSR_BUILD=$(R16_BUILD) FLAT_MODE=$$(word 1,$$(subst _, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst _, ,$$*)) FLAT_CELLS=kit \
	  FLAT_DB=$(R16_FINAL_DB) FLAT_SPEF=$(R16_BUILD)/handoff/zsr_chip_$$(if $$(filter slow,$$(word 2,$$(subst _, ,$$*))),max,min).spef \
	  FLAT_OUT=$$@ laypnr -exit scripts/flat_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -n 3 $$(@:.tsv=.log); exit 1; }
endef
$(eval $(call r16_flat,$(R16_BUILD),ZSR_GRADE=150 ZSR_CORE_PERIOD=6.666))
$(eval $(call r16_flat,$(R16_137_BUILD),ZSR_GRADE=137 ZSR_TIMING_VIEW=signoff ZSR_CORE_PERIOD=7.299))

r16-timing-check: scripts/timing_signs.py
	$(MAKE) $(R16_FLAT) $(R16_137_FLAT)
	python3 scripts/timing_signs.py $(R16_TIMING) $(R16_FLAT) > $(R16_BUILD)/timing_signs.log; status=$$?; \
	  grep -E "^FAIL|^timing signs" $(R16_BUILD)/timing_signs.log; \
	  python3 scripts/timing_signs.py $(R16_137_TIMING) $(R16_137_FLAT) > $(R16_137_BUILD)/timing_signs.log || status=1; \
	  grep -E "^FAIL|^timing signs" $(R16_137_BUILD)/timing_signs.log; exit $$status

# The Liberty read-back after each sign-off run, with the bounds judged on the flat timing
r16-readback:
	$(R16_MAKE) handoff-readback SIGNOFF_FUNC_TIMING=$(BUILD)/signoff/zsr_chip_power/timing/func
	$(R16_137_MAKE) $(foreach rc,max nom min,$(R16_137_BUILD)/handoff/zsr_chip_$(rc).spef)
	$(R16_137_MAKE) handoff-readback SIGNOFF_FUNC_TIMING=$(BUILD)/signoff/zsr_chip_power_137/timing/func

r16-signoff: $(R16_SOURCE_TARGET) r16-layout
	signoff run signoff/zsr_chip_power.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_power -j $(R16_CORES)

r16-137-signoff: $(R16_SOURCE_TARGET) r16-layout
	signoff run signoff/zsr_chip_power_137.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_power_137 -j $(R16_CORES)

# The hand-off views come before the sign-off runs, which compare them with the committed copies, and
# the read-back after them.
r16-signoff-all: r16-layout
	status=0; \
	$(MAKE) r16-final-checks || status=1; \
	$(MAKE) r16-netlist-bench || status=1; \
	$(MAKE) r16-handoff || status=1; \
	$(MAKE) r16-breakdown r16-clock-report r16-gate-share || status=1; \
	$(MAKE) r16-timing-check || status=1; \
	$(MAKE) r16-signoff || status=1; \
	$(MAKE) r16-137-signoff || status=1; \
	$(MAKE) r16-readback || status=1; \
	exit $$status
endif
