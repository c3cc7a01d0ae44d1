# Release 1.5's base: the 150 MHz grade laid out again from release 1.2's function with the chip's
# revision on tie cells and spare cell clusters, by the grade's stages in a build folder of its own

SPARE_BUILD := $(BUILD)/spare
SPARE_RTL := $(patsubst rtl/%,$(SPARE_BUILD)/source/rtl/%,$(RTL_SOURCES))

ifeq ($(ZSR_SPARES),1)
# inside the base's own make: the spare stage runs in placement, and the scan checks take the spare
# flops that no chain holds from the base's list
export ZSR_SPARES
SCAN_SPARES ?= $(LAYOUT_DIR)/spare_flops.txt

$(LAYOUT_DIR)/3_place.stamp: flow/spare.tcl

$(LAYOUT_DIR)/spare_flops.txt: $(LAYOUT_DIR)/3_place.odb
	awk -F '\t' 'NR > 1 && $$2 == "sg13g2_sdfrbp_1" { print $$1 }' $(LAYOUT_DIR)/spares.tsv > $@
else
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) ZSR_GRADE=150 ZSR_SPARES=1 RTL_SOURCES="$(SPARE_RTL)"
SPARE_LAYOUT_DIR := $(SPARE_BUILD)/layout
SPARE_FINAL_DB := $(SPARE_LAYOUT_DIR)/final.odb
SPARE_EQ_DIR := $(SPARE_BUILD)/eq
SPARE_CORES ?= 6
SPARE_SOURCE_TARGET := $(if $(SPARE_SOURCE_READY),,spare-source)
SPARE_BENCH_FILES := $(SPARE_BUILD)/source/rtl/zsr_pkg.sv $(SPARE_BUILD)/source/tb/zsr_model_pkg.sv \
  $(SPARE_BUILD)/source/tb/zsr_chip_tb.sv

.PHONY: spare-synth spare-place spare-layout spare-timing spare-final-checks spare-equivalence spare-function \
  spare-signoff spare-signoff-all spare-picture spare-map spare-map-placed spare-map-update spare-timing-check

spare-synth: $(SPARE_SOURCE_TARGET)
	$(SPARE_MAKE) synth

spare-place: $(SPARE_SOURCE_TARGET)
	$(SPARE_MAKE) synth place groute picture

spare-layout: $(SPARE_SOURCE_TARGET)
	$(SPARE_MAKE) finish final-timing gds

spare-timing: $(SPARE_SOURCE_TARGET)
	$(SPARE_MAKE) final-timing

# The base's own checks on its final layout. The power runs take their activity from release 1.2's
# bench, which the base passes as it is, at the grade's period.
spare-final-checks: spare-layout
	$(SPARE_MAKE) power-check BENCH_FILES="$(SPARE_BENCH_FILES)"
	$(SPARE_MAKE) $(SPARE_LAYOUT_DIR)/spare_flops.txt
	$(SPARE_MAKE) scan-check SCAN_CHAIN_DB=$(SPARE_FINAL_DB) SCAN_DEF=$(SPARE_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(SPARE_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(SPARE_BUILD)/scan_check HANDOFF_DIR=$(SPARE_BUILD)/handoff
	$(SPARE_MAKE) tm2-spacing ring-decks
	CHECK_DEF=$(SPARE_LAYOUT_DIR)/final.def CHECK_CHAINS=1 CHECK_SPARES=$(SPARE_LAYOUT_DIR)/spare_flops.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(SPARE_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(SPARE_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(SPARE_LAYOUT_DIR)/final_floorplan_check.log
	python3 scripts/threshold_cones.py check --partial $(SPARE_LAYOUT_DIR)/final.v > $(SPARE_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(SPARE_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(SPARE_LAYOUT_DIR)/cones.log
	$(MAKE) spare-map spare-equivalence

# the spare map and the picture of the clusters
SPARE_MAP := $(SPARE_BUILD)/spare_map
spare-map: scripts/spare_map.tcl scripts/spare_map_picture.py $(SPARE_FINAL_DB)
	@mkdir -p $(SPARE_MAP)
	status=0; MAP_DB=$(SPARE_FINAL_DB) MAP_SPARES=$(SPARE_LAYOUT_DIR)/spares.tsv MAP_OUT=$(SPARE_MAP)/spare_map.tsv \
	  laypnr -exit -no_init scripts/spare_map.tcl > $(SPARE_MAP)/map.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|spare map)" $(SPARE_MAP)/map.log; \
	$(PYTHON_EXE) scripts/spare_map_picture.py $(SPARE_MAP)/spare_map.tsv $(SPARE_MAP)/spare_map.png || status=1; exit $$status

# The map of the placed base, in the checks of every landing. The tree is not built yet, so the
# spare flops share the gated clocks and their fanout is judged on the final layout only.
spare-map-placed: scripts/spare_map.tcl
	$(SPARE_MAKE) synth place
	@mkdir -p $(SPARE_MAP)
	MAP_DB=$(SPARE_LAYOUT_DIR)/3_place.odb MAP_SPARES=$(SPARE_LAYOUT_DIR)/spares.tsv MAP_OUT=$(SPARE_MAP)/placed_map.tsv MAP_FANOUT=100000 \
	  laypnr -exit -no_init scripts/spare_map.tcl > $(SPARE_MAP)/placed_map.log 2>&1 \
	  || { grep -E "^(FAIL|spare map)" $(SPARE_MAP)/placed_map.log | head -n 5; exit 1; }
	@grep -E "^spare map" $(SPARE_MAP)/placed_map.log

spare-map-update: spare-map
	@mkdir -p handoff/spare-base
	cp $(SPARE_MAP)/spare_map.tsv $(SPARE_MAP)/spare_map.png handoff/spare-base/

spare-picture: spare-layout
	$(SPARE_MAKE) $(SPARE_LAYOUT_DIR)/final.png
	cp $(SPARE_LAYOUT_DIR)/final_small.png doc/images/zsr_chip_spare_final.png

# Equivalence of the base's final layout with its patched RTL
spare-equivalence: $(SPARE_EQ_DIR)/report.json

$(SPARE_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(SPARE_BUILD)/synth/synth.stamp \
  $(SPARE_FINAL_DB)
	rm -rf $(SPARE_EQ_DIR)/in && mkdir -p $(SPARE_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(SPARE_EQ_DIR)/in/ref.v --findings $(SPARE_EQ_DIR)/in/ref.findings $(SPARE_RTL) > $(SPARE_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(SPARE_FINAL_DB) ZSR_EQ_NETLIST=$(SPARE_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(SPARE_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(SPARE_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(SPARE_EQ_DIR)/in/pads.v
	cp -r $(SPARE_BUILD)/synth/stages $(SPARE_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(SPARE_EQ_DIR)/job.yaml
	cd $$(realpath $(SPARE_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(SPARE_EQ_DIR)/eqcheck.out

# Flat timing of whole modes on the hand-off SPEF of the corner's RC, and no negative slack in it or
# in the flow's final reports
SPARE_HANDOFF_DIR := $(SPARE_BUILD)/handoff
SPARE_SPEFS := $(foreach rc,max nom min,$(SPARE_HANDOFF_DIR)/zsr_chip_$(rc).spef)
SPARE_ENV := ZSR_GRADE=150 ZSR_SPARES=1 ZSR_CORE_PERIOD=$(G150_PERIOD) ZSR_BUILD=$(SPARE_BUILD)
SPARE_FLAT := $(foreach case,$(G150_FLAT_CASES),$(SPARE_BUILD)/flat/$(case).tsv)
SPARE_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(SPARE_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))

$(SPARE_SPEFS): $(SPARE_FINAL_DB)
	$(SPARE_MAKE) $(patsubst $(SPARE_BUILD)/%,$(SPARE_BUILD)/%,$@)

$(SPARE_BUILD)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(SPARE_FINAL_DB) $(SPARE_SPEFS)
	@mkdir -p $(@D)
	$(SPARE_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CELLS=kit \
	  FLAT_DB=$(SPARE_FINAL_DB) FLAT_SPEF=$(SPARE_HANDOFF_DIR)/zsr_chip_$(if $(filter slow,$(word 2,$(subst _, ,$*))),max,min).spef \
	  FLAT_OUT=$@ laypnr -exit scripts/flat_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

spare-timing-check: scripts/timing_signs.py $(SPARE_FLAT)
	$(SPARE_MAKE) final-timing
	python3 scripts/timing_signs.py $(SPARE_TIMING) $(SPARE_FLAT) > $(SPARE_BUILD)/timing_signs.log; status=$$?; \
	  grep -E "^FAIL|^timing signs" $(SPARE_BUILD)/timing_signs.log; exit $$status

# design and bench of the base's configuration: release 1.2's bench on the base's sources
spare-function: spare-source
	signoff run signoff/zsr_chip_spare.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/spare_bench -j $(CORES)

check: spare-function spare-map-placed

spare-signoff: $(SPARE_SOURCE_TARGET) spare-layout
	signoff run signoff/zsr_chip_spare.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_spare -j $(SPARE_CORES)

spare-signoff-all: spare-layout
	status=0; \
	$(MAKE) spare-final-checks || status=1; \
	$(MAKE) spare-timing-check || status=1; \
	$(MAKE) spare-signoff || status=1; \
	exit $$status
endif
