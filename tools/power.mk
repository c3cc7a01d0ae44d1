# Supply feed points, static IR drop by mode, power between frames and hold buffer area

POWER_DIR := $(BUILD)/power
POWER_HANDOFF := $(BUILD)/handoff
# The analyses read the final layout once it exists, and the placed one until then.
POWER_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/3_place.def)
POWER_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(LAYOUT_DIR)/3_place.v)
HOLD_STAGES := 3_place 4_cts 5_groute 6_route 7_finish final
HOLD_DB ?= $(shell ls -t $(foreach stage,$(HOLD_STAGES),$(wildcard $(LAYOUT_DIR)/$(stage).odb)) 2>/dev/null | head -n 1)
POWER_CONFIG := signoff/zsr_chip_common.toml

OPENROAD_POWER := openroad -no_init -threads 4 -exit
POWER_MODELS := $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_LIB)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_LIB)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
BENCH_FILES := rtl/zsr_pkg.sv tb/zsr_model_pkg.sv tb/zsr_chip_tb.sv
# The netlist runs on the kit's models without their timing, so glitches are not counted, as in the
# sign-off's own power run. The SRAM model behaves only with FUNCTIONAL defined.
POWER_PERIOD ?= 7.299
POWER_PLUSARGS ?=
POWER_SIM = poppy sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top zsr_chip_tb --threads 4 \
  --build-threads 4 --activity-scope zsr_chip_tb.dut +period_ns=$(POWER_PERIOD) $(POWER_PLUSARGS)

.PHONY: power-sources power-sim ir-maps idle-power hold-area power-check power-tests

power-check: power-sources ir-maps idle-power hold-area
	@echo "make power-check: feed points, IR drop of both modes, power between frames and hold area passed"

# The placement step writes its DEF and netlist beside the database.
$(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/3_place.v: $(PLACE_DB)

# feed points
# Prints the [power] sources of the sign-off configuration and fails while the configuration differs.
power-sources: $(POWER_DEF)
	@mkdir -p $(POWER_DIR)/sources
	@$(OPENROAD_POWER) -python scripts/supply_sources.py $(POWER_DEF) $(POWER_DIR)/sources \
	  --check $(POWER_CONFIG) > $(POWER_DIR)/sources/sources.log 2>&1 \
	  || { grep -E "^(sources|FAIL)" $(POWER_DIR)/sources/sources.log; exit 1; }
	@grep -E "^(sources|power.sources)" $(POWER_DIR)/sources/sources.log

# activity of the netlist
power-sim: $(POWER_DIR)/sim/workload.tcl $(POWER_DIR)/sim/idle.tcl

$(POWER_DIR)/sim/files.f: $(POWER_NETLIST) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(POWER_MODELS) $(POWER_NETLIST) $(BENCH_FILES) > $@

$(POWER_DIR)/sim/workload.tcl: $(POWER_DIR)/sim/files.f scripts/saif_activity.py
	$(POWER_SIM) -f $< +test=workload --activity $(POWER_DIR)/sim/workload.saif \
	  > $(POWER_DIR)/sim/workload.log 2>&1 || { tail -n 5 $(POWER_DIR)/sim/workload.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/sim/workload.log
	python3 scripts/saif_activity.py $(POWER_DIR)/sim/workload.saif $@

# The idle run prints its window. A second run records activity from its start and is stopped at its
# end, so it ends without a verdict, and the recorded span is checked against the window instead.
# Times are in picoseconds.
$(POWER_DIR)/sim/idle.tcl: $(POWER_DIR)/sim/files.f scripts/saif_activity.py
	$(POWER_SIM) -f $< +test=idle > $(POWER_DIR)/sim/idle_run.log 2>&1 \
	  || { tail -n 5 $(POWER_DIR)/sim/idle_run.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_DIR)/sim/idle_run.log
	start=$$(awk '/^FIGURE idle_start_ns/ {printf "%d", $$3 * 1000}' $(POWER_DIR)/sim/idle_run.log); \
	end=$$(awk '/^FIGURE idle_end_ns/ {printf "%d", $$3 * 1000}' $(POWER_DIR)/sim/idle_run.log); \
	test -n "$$start" -a -n "$$end" || exit 1; \
	rm -f $(POWER_DIR)/sim/idle.saif; \
	$(POWER_SIM) -f $< +test=idle --activity $(POWER_DIR)/sim/idle.saif --activity-from $$start -timeout $$end \
	  > $(POWER_DIR)/sim/idle_window.log 2>&1; \
	python3 scripts/saif_activity.py $(POWER_DIR)/sim/idle.saif $@ $$(( (end - start) / 1000 ))

# static IR drop at 1.25 times each mode's power, fed at the twelve supply pads
ir_maps = $(foreach net,VDD VSS,$(POWER_HANDOFF)/ir_$(1)_$(net).png $(POWER_HANDOFF)/ir_$(1)_$(net).tsv)

ir-maps: $(call ir_maps,func) $(call ir_maps,shift) scripts/ir_check.py
	python3 scripts/ir_check.py func $(POWER_DIR)/func/ir.tsv shift $(POWER_DIR)/shift/ir.tsv \
	  > $(POWER_HANDOFF)/ir_summary.txt; status=$$?; cat $(POWER_HANDOFF)/ir_summary.txt; exit $$status

$(POWER_HANDOFF)/ir_%_VDD.png $(POWER_HANDOFF)/ir_%_VSS.png $(POWER_HANDOFF)/ir_%_VDD.tsv $(POWER_HANDOFF)/ir_%_VSS.tsv: \
  $(POWER_DIR)/%/ir.tsv $(POWER_DIR)/sources/sources.tsv scripts/ir_map.py
	python3 scripts/ir_map.py $(POWER_DIR)/$* $(POWER_DIR)/sources $(POWER_HANDOFF) $* $(POWER_DEF)

$(POWER_DIR)/sources/sources.tsv: $(POWER_DEF) scripts/supply_sources.py
	@mkdir -p $(@D)
	$(OPENROAD_POWER) -python scripts/supply_sources.py $(POWER_DEF) $(@D) > $(@D)/sources.log 2>&1 \
	  || { grep FAIL $(@D)/sources.log; exit 1; }

# The grid is solved in a run of its own that reads no library, since the solver would add the timing
# engine's cell power to the power by instance.
IR_RUN = POWER_DEF=$(POWER_DEF) POWER_OUT=$(@D) POWER_SCALE=1.25 POWER_SOURCES=$(POWER_DIR)/sources \
  $(OPENROAD_POWER) scripts/ir_analysis.tcl

$(POWER_DIR)/func/ir.tsv: $(POWER_DEF) $(POWER_DIR)/sim/workload.tcl $(POWER_DIR)/sources/sources.tsv \
  scripts/power_analysis.tcl scripts/ir_analysis.tcl sdc/board.sdc
	POWER_DEF=$(POWER_DEF) POWER_MODE=func POWER_OUT=$(@D) POWER_ACTIVITY=$(POWER_DIR)/sim/workload.tcl \
	  $(OPENROAD_POWER) scripts/power_analysis.tcl > $(POWER_DIR)/func.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(POWER_DIR)/func.log; exit 1; }
	@grep -E "^(parasitics|activity|power)[: ]" $(POWER_DIR)/func.log
	$(IR_RUN) > $(POWER_DIR)/func_ir.log 2>&1 || { grep -E "^(FAIL|Error)" $(POWER_DIR)/func_ir.log; exit 1; }
	@grep -E "^(load|ir) " $(POWER_DIR)/func_ir.log

$(POWER_DIR)/shift/ir.tsv: $(POWER_DEF) $(POWER_DIR)/sources/sources.tsv scripts/power_analysis.tcl \
  scripts/ir_analysis.tcl sdc/shift.sdc
	POWER_DEF=$(POWER_DEF) POWER_MODE=shift POWER_OUT=$(@D) $(OPENROAD_POWER) scripts/power_analysis.tcl \
	  > $(POWER_DIR)/shift.log 2>&1 || { grep -E "^(FAIL|Error)" $(POWER_DIR)/shift.log; exit 1; }
	@grep -E "^(parasitics|shift|power)[: ]" $(POWER_DIR)/shift.log
	$(IR_RUN) > $(POWER_DIR)/shift_ir.log 2>&1 || { grep -E "^(FAIL|Error)" $(POWER_DIR)/shift_ir.log; exit 1; }
	@grep -E "^(load|ir) " $(POWER_DIR)/shift_ir.log

# standard-cell power between frames against full load
idle-power: $(POWER_DIR)/idle/power.tsv $(POWER_DIR)/func/ir.tsv scripts/idle_ratio.py
	python3 scripts/idle_ratio.py $(POWER_DIR)/idle/power.tsv $(POWER_DIR)/func/power.tsv $(POWER_DIR)/idle/ratio.tsv

$(POWER_DIR)/idle/power.tsv: $(POWER_DEF) $(POWER_DIR)/sim/idle.tcl scripts/power_analysis.tcl sdc/board.sdc
	POWER_DEF=$(POWER_DEF) POWER_MODE=func POWER_OUT=$(@D) POWER_ACTIVITY=$(POWER_DIR)/sim/idle.tcl \
	  $(OPENROAD_POWER) scripts/power_analysis.tcl > $(POWER_DIR)/idle.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(POWER_DIR)/idle.log; exit 1; }
	@grep -E "^(parasitics|activity|power)[: ]" $(POWER_DIR)/idle.log

# hold buffers on the latest layout database
hold-area:
	@test -n "$(HOLD_DB)" || { echo "FAIL no layout database in $(LAYOUT_DIR)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(POWER_DIR)/hold_area.tsv laypnr -exit scripts/hold_area.tcl \
	  > $(POWER_DIR)/hold_area.log 2>&1 || { grep -E "^(FAIL|Error)" $(POWER_DIR)/hold_area.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(POWER_DIR)/hold_area.log

# Each check must fail on an input that breaks what it checks. The parasitics case starts from the
# func run's SPEF.
power-tests: $(POWER_DEF) $(PLACE_DB) $(POWER_DIR)/func/ir.tsv
	POWER_LAYOUT_TOOL=laypnr tests/power_tests.sh $(BUILD) $(POWER_DEF) $(PLACE_DB) $(POWER_DIR)/func/parasitics.spef

# Power by floor cell, unit and class, between frames and at full load, from the idle and func runs.
# The runs write each instance's power beside their tables.
BREAKDOWN_DIR = $(POWER_DIR)/breakdown

.PHONY: power-breakdown power-breakdown-test

power-breakdown: $(POWER_DIR)/idle/power.tsv $(POWER_DIR)/func/ir.tsv $(POWER_DEF) $(POWER_NETLIST) scripts/power_breakdown.py
	@mkdir -p $(BREAKDOWN_DIR)
	python3 scripts/power_breakdown.py $(POWER_DIR)/idle $(POWER_DIR)/func $(POWER_DEF) $(POWER_NETLIST) $(BREAKDOWN_DIR) \
	  > $(BREAKDOWN_DIR)/breakdown.log; status=$$?; cat $(BREAKDOWN_DIR)/breakdown.log; exit $$status

# The breakdown must fail on a table that does not add up and on an instance without a master.
power-breakdown-test:
	tests/power_breakdown_test.sh $(BUILD)

check-tests: power-breakdown-test

ifneq ($(ZSR_SPARES),1)
# Release 1.5's base at its own clock, and the same layout at the 137 MHz part's period. The 137 MHz
# runs simulate the base's netlist at 7.299 ns into a folder of their own, so the base's power runs
# stay as they are.
SPARE137_POWER_DIR := $(BUILD)/spare137/power

.PHONY: spare-power-breakdown spare137-power-breakdown

spare-power-breakdown:
	$(SPARE_MAKE) power-breakdown BENCH_FILES="$(SPARE_BENCH_FILES)"

spare137-power-breakdown:
	$(SPARE_MAKE) power-breakdown BENCH_FILES="$(SPARE_BENCH_FILES)" POWER_DIR=$(SPARE137_POWER_DIR) POWER_PERIOD=7.299
endif
