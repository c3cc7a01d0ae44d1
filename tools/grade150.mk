# The 150 MHz speed grade: release 1.2's function (its patched sources) laid out from synthesis on,
# at a 6.666 ns core clock, by the flow's own stages and rules in a build folder of its own. The grade
# selects the sign-off view of the stages that time or repair (flow/settings.tcl, speed grade).

G150_BUILD := $(BUILD)/g150
G150_PERIOD := 6.666

ifeq ($(ZSR_GRADE),150)
# inside the grade's own make: the constraints and the power runs take the grade's period
export ZSR_GRADE
export ZSR_CORE_PERIOD := $(G150_PERIOD)
POWER_PERIOD := $(G150_PERIOD)
else
G150_MAKE = $(MAKE) --no-print-directory BUILD=$(G150_BUILD) ZSR_GRADE=150 RTL_SOURCES="$(ECO_RTL)"
G150_LAYOUT_DIR := $(G150_BUILD)/layout
G150_FINAL_DB := $(G150_LAYOUT_DIR)/final.odb
G150_EQ_DIR := $(G150_BUILD)/eq
G150_CORES ?= 8

.PHONY: g150-synth g150-place g150-layout g150-timing g150-final-checks g150-equivalence g150-signoff \
  g150-signoff-all

g150-synth: eco-source
	$(G150_MAKE) synth

g150-place: eco-source
	$(G150_MAKE) synth place groute picture

g150-layout: eco-source
	$(G150_MAKE) finish final-timing gds

g150-timing: eco-source
	$(G150_MAKE) final-timing

# The grade's own checks on its final layout. The power runs take their activity from release 1.2's
# bench at the grade's period.
g150-final-checks: g150-layout
	$(G150_MAKE) power-check BENCH_FILES="$(ECO_BENCH_FILES)"
	$(G150_MAKE) scan-check SCAN_CHAIN_DB=$(G150_FINAL_DB) SCAN_DEF=$(G150_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(G150_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(G150_BUILD)/scan_check HANDOFF_DIR=$(G150_BUILD)/handoff
	$(G150_MAKE) tm2-spacing
	CHECK_DEF=$(G150_LAYOUT_DIR)/final.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(G150_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(G150_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(G150_LAYOUT_DIR)/final_floorplan_check.log
	python3 scripts/threshold_cones.py check $(G150_LAYOUT_DIR)/final.v > $(G150_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(G150_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(G150_LAYOUT_DIR)/cones.log
	$(MAKE) g150-equivalence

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

g150-signoff: eco-source g150-layout
	signoff run signoff/zsr_chip_150.toml -D build=$(BUILD) --out $(BUILD)/signoff/zsr_chip_150 -j $(G150_CORES)

g150-signoff-all: g150-layout
	status=0; \
	$(MAKE) g150-final-checks || status=1; \
	$(MAKE) g150-signoff || status=1; \
	exit $$status
endif
