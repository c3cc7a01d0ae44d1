# The 150 MHz speed grade: release 1.2's function (its patched sources) laid out from synthesis on,
# at a 6.666 ns core clock, by the flow's own stages and rules in a build folder of its own. The grade
# selects the sign-off view of the stages that time or repair (flow/settings.tcl, speed grade).

G150_BUILD := $(BUILD)/g150
G150_PERIOD := 6.666

ifeq ($(ZSR_GRADE),150)
# inside the grade's own make: the constraints and the power runs take the grade's period, and the
# hand-off views and their read-back the grade's timing view
export ZSR_GRADE
export ZSR_CORE_PERIOD := $(G150_PERIOD)
POWER_PERIOD := $(G150_PERIOD)
HANDOFF_ENV := ZSR_PAD_NETS=bond_pad
READBACK_CELLS := kit
READBACK_OPTIONS := --reports-at-corner --judge-bounds
else
G150_MAKE = $(MAKE) --no-print-directory BUILD=$(G150_BUILD) ZSR_GRADE=150 RTL_SOURCES="$(ECO_RTL)"
G150_LAYOUT_DIR := $(G150_BUILD)/layout
G150_FINAL_DB := $(G150_LAYOUT_DIR)/final.odb
G150_EQ_DIR := $(G150_BUILD)/eq
G150_CORES ?= 6
# make signoff builds the patched sources before it starts the grade beside the releases.
G150_SOURCE := $(if $(G150_SOURCE_READY),,eco-source)

.PHONY: g150-synth g150-place g150-layout g150-timing g150-final-checks g150-equivalence g150-function \
  g150-signoff g150-signoff-all

g150-synth: $(G150_SOURCE)
	$(G150_MAKE) synth

g150-place: $(G150_SOURCE)
	$(G150_MAKE) synth place groute picture

g150-layout: $(G150_SOURCE)
	$(G150_MAKE) finish final-timing gds

g150-timing: $(G150_SOURCE)
	$(G150_MAKE) final-timing

# The grade's own checks on its final layout. The power runs take their activity from release 1.2's
# bench at the grade's period.
g150-final-checks: g150-layout
	$(G150_MAKE) power-check BENCH_FILES="$(ECO_BENCH_FILES)"
	$(G150_MAKE) scan-check SCAN_CHAIN_DB=$(G150_FINAL_DB) SCAN_DEF=$(G150_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(G150_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(G150_BUILD)/scan_check HANDOFF_DIR=$(G150_BUILD)/handoff
	$(G150_MAKE) tm2-spacing ring-decks
	CHECK_DEF=$(G150_LAYOUT_DIR)/final.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(G150_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(G150_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(G150_LAYOUT_DIR)/final_floorplan_check.log
	python3 scripts/threshold_cones.py check --partial $(G150_LAYOUT_DIR)/final.v > $(G150_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(G150_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(G150_LAYOUT_DIR)/cones.log
	$(MAKE) g150-equivalence

# picture of the grade's final layout for the README
.PHONY: g150-picture
g150-picture: g150-layout
	$(G150_MAKE) $(G150_LAYOUT_DIR)/final.png
	cp $(G150_LAYOUT_DIR)/final_small.png doc/images/zsr_chip_150_final.png

# The grade's compare check lets parts of a compare be read outside its cone. It must still fail on
# release 1.1's placed netlist, whose compares keep the old rule.
.PHONY: g150-cones-test
g150-cones-test: $(PLACE_DB)
	@mkdir -p $(BUILD)/check_tests
	@if python3 scripts/threshold_cones.py check --partial $(LAYOUT_DIR)/3_place.v > $(BUILD)/check_tests/g150_cones.log 2>&1; then \
	  echo "compare check: passed release 1.1's compares"; exit 1; fi
	@tail -n 1 $(BUILD)/check_tests/g150_cones.log | sed 's/^/expected: /'

check-tests: g150-cones-test

# Equivalence of the grade's final layout with the patched RTL
g150-equivalence: $(G150_EQ_DIR)/report.json

$(G150_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(G150_BUILD)/synth/synth.stamp \
  $(G150_FINAL_DB)
	rm -rf $(G150_EQ_DIR)/in && mkdir -p $(G150_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(G150_EQ_DIR)/in/ref.v --findings $(G150_EQ_DIR)/in/ref.findings $(ECO_RTL) > $(G150_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(G150_FINAL_DB) ZSR_EQ_NETLIST=$(G150_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(G150_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(G150_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(G150_EQ_DIR)/in/pads.v
	cp -r $(G150_BUILD)/synth/stages $(G150_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(G150_EQ_DIR)/job.yaml
	cd $$(realpath $(G150_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(G150_EQ_DIR)/eqcheck.out

# Hand-off views of the grade, a folder of their own, and their committed copies
G150_HANDOFF_DIR := $(G150_BUILD)/handoff
G150_COMMITTED := handoff/grade-150
G150_SPEFS := $(foreach rc,max nom min,$(G150_HANDOFF_DIR)/zsr_chip_$(rc).spef)
G150_SIGNOFF_FUNC_TIMING := $(BUILD)/signoff/zsr_chip_150/timing/func
G150_ENV := ZSR_GRADE=150 ZSR_CORE_PERIOD=$(G150_PERIOD) ZSR_BUILD=$(G150_BUILD)

.PHONY: g150-handoff g150-handoff-update g150-scan-def-check g150-readback g150-readback-test \
  g150-timing-check

g150-handoff: g150-layout
	$(G150_MAKE) handoff BENCH_FILES="$(ECO_BENCH_FILES)"
	python3 scripts/pad_net_check.py $(G150_SPEFS)
	$(MAKE) g150-scan-def-check

g150-handoff-update: g150-handoff
	@mkdir -p $(G150_COMMITTED)
	cp $(addprefix $(G150_HANDOFF_DIR)/,$(HANDOFF_SMALL)) $(G150_COMMITTED)/

g150-scan-def-check: scripts/scan_def_check.tcl
	CHECK_DEF=$(G150_LAYOUT_DIR)/final.def CHECK_SCAN_DEF=$(G150_HANDOFF_DIR)/scan_chains.def openroad -exit -no_init \
	  scripts/scan_def_check.tcl > $(G150_HANDOFF_DIR)/scan_def_check.log 2>&1 \
	  || { grep -E "^FAIL|ERROR" $(G150_HANDOFF_DIR)/scan_def_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(G150_HANDOFF_DIR)/scan_def_check.log
	@grep "^marked" $(G150_HANDOFF_DIR)/scan_chains.log

# The Liberty read-back after the grade's sign-off run, with the bounds judged on the flat timing
g150-readback:
	$(G150_MAKE) handoff-readback SIGNOFF_FUNC_TIMING=$(G150_SIGNOFF_FUNC_TIMING)

g150-readback-test:
	$(G150_MAKE) handoff-readback-test SIGNOFF_FUNC_TIMING=$(G150_SIGNOFF_FUNC_TIMING)

# Flat timing of whole modes on the hand-off SPEF of the corner's RC, and no negative slack in it or
# in the flow's final reports
G150_FLAT_CASES := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(mode)_$(corner)))
G150_FLAT := $(foreach case,$(G150_FLAT_CASES),$(G150_BUILD)/flat/$(case).tsv)
G150_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(G150_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))

$(G150_BUILD)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(G150_FINAL_DB) $(G150_SPEFS)
	@mkdir -p $(@D)
	$(G150_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CELLS=kit \
	  FLAT_DB=$(G150_FINAL_DB) FLAT_SPEF=$(G150_HANDOFF_DIR)/zsr_chip_$(if $(filter slow,$(word 2,$(subst _, ,$*))),max,min).spef \
	  FLAT_OUT=$@ laypnr -exit scripts/flat_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

g150-timing-check: scripts/timing_signs.py $(G150_TIMING) $(G150_FLAT)
	python3 scripts/timing_signs.py $(G150_TIMING) $(G150_FLAT) > $(G150_BUILD)/timing_signs.log; status=$$?; \
	  grep -E "^FAIL|^timing signs" $(G150_BUILD)/timing_signs.log; exit $$status

# The grade's routed layout before its ECO round, timed in each step from the releases' repair view
# to the sign-off view
G150_STEPS := $(foreach step,0 1 2 3 4,$(G150_BUILD)/steps/step_$(step).tsv)

.PHONY: g150-view-steps

g150-view-steps: $(G150_STEPS)
	@cat $^

$(G150_BUILD)/steps/step_%.tsv: scripts/view_steps.tcl flow/view.tcl flow/backend.tcl $(SDC_FILES) $(G150_LAYOUT_DIR)/6_route.odb
	@mkdir -p $(@D)
	$(G150_ENV) STEP_VIEW=$* STEP_DB=$(G150_LAYOUT_DIR)/6_route.odb STEP_OUT=$@ laypnr -exit scripts/view_steps.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

# design and bench of the grade's configuration: release 1.2's patched bench at the grade's period
g150-function: eco-source
	signoff run signoff/zsr_chip_150.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/g150_bench -j $(CORES)

check: g150-function g150-place

g150-signoff: $(G150_SOURCE) g150-layout
	signoff run signoff/zsr_chip_150.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_150 -j $(G150_CORES)

# The hand-off views come before the sign-off run, which compares them with the committed copies, and
# the read-back after it, which compares the views with its timing.
g150-signoff-all: g150-layout
	status=0; \
	$(MAKE) g150-final-checks || status=1; \
	$(MAKE) g150-handoff || status=1; \
	$(MAKE) g150-timing-check || status=1; \
	$(MAKE) g150-signoff || status=1; \
	$(MAKE) g150-readback g150-readback-test || status=1; \
	exit $$status
endif
