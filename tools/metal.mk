# Release 1.5's metal-only ECO on the base's final layout: the frame restart and revision 1 from
# spare cells, routed with every other net held, and the same layout timed and judged at 150 MHz
# (build/metal) and at 137 MHz (build/metal137)

METAL_BUILD := $(BUILD)/metal
METAL137_BUILD := $(BUILD)/metal137
METAL_RTL := $(patsubst rtl/%,$(METAL_BUILD)/source/rtl/%,$(RTL_SOURCES))

ifneq ($(ZSR_METAL),)
# Inside the ECO's own make the final layout comes from the metal stage (150 MHz) or is the same
# layout copied (137 MHz), so every later target of the flow reads it as its final layout.
METAL_BASE_DIR ?= $(error METAL_BASE_DIR is the base's build folder)
METAL_SCRIPTS := flow/metal_eco.tcl flow/eco_route.tcl flow/eco_finish.tcl flow/settings.tcl flow/checks.tcl flow/backend.tcl
SCAN_SPARES ?= $(LAYOUT_DIR)/spare_flops.txt

ifeq ($(ZSR_METAL),150)
export ZSR_GRADE ZSR_METAL
METAL_EDITS := $(LAYOUT_DIR)/edits.tsv

$(LAYOUT_DIR)/1_edit.odb: $(METAL_SCRIPTS) $(METAL_BASE_DIR)/layout/final.odb $(METAL_BASE_DIR)/scan_check/scan_chains.txt
	@mkdir -p $(@D)
	ZSR_STEP=edit ZSR_BASE_DB=$(METAL_BASE_DIR)/layout/final.odb ZSR_SCAN_DESCRIPTION=$(METAL_BASE_DIR)/scan_check/scan_chains.txt \
	  laypnr -exit flow/metal_eco.tcl > $(LAYOUT_DIR)/1_edit.log 2>&1 || { tail -n 3 $(LAYOUT_DIR)/1_edit.log; exit 1; }
	@grep -E "^(restart flop|scan:|spares used)" $(LAYOUT_DIR)/1_edit.log

$(LAYOUT_DIR)/edits.tsv: scripts/metal_edits.py $(LAYOUT_DIR)/1_edit.odb
	python3 scripts/metal_edits.py $(METAL_BASE_DIR)/layout/final.v $(LAYOUT_DIR)/1_edit.v $(METAL_BASE_DIR)/layout/final.def \
	  $(LAYOUT_DIR)/spares_used.tsv $(LAYOUT_DIR)/cleared_nets.txt $@ > $(LAYOUT_DIR)/edits.log 2>&1 || { cat $(LAYOUT_DIR)/edits.log; rm -f $@; exit 1; }
	@tail -n 1 $(LAYOUT_DIR)/edits.log

$(LAYOUT_DIR)/2_route.odb: $(LAYOUT_DIR)/edits.tsv
	ZSR_STEP=route ZSR_BASE_DB=$(METAL_BASE_DIR)/layout/final.odb laypnr -exit flow/metal_eco.tcl \
	  > $(LAYOUT_DIR)/2_route.log 2>&1 || { tail -n 3 $(LAYOUT_DIR)/2_route.log; exit 1; }

# The layout's final database is written here, so every make of the ECO holds final.odb as built
# (make -o) and never runs the base's stages for it.
$(LAYOUT_DIR)/metal.stamp: $(LAYOUT_DIR)/2_route.odb flow/eco_finish.tcl
	ZSR_FROM=2_route laypnr -exit flow/eco_finish.tcl > $(LAYOUT_DIR)/final.log 2>&1 \
	  || { tail -n 3 $(LAYOUT_DIR)/final.log; exit 1; }
	touch $@
else
# the same layout at the 137 MHz part's period, in the sign-off view on the kit's cell Liberty
export ZSR_TIMING_VIEW := signoff
POWER_PERIOD := 7.299
HANDOFF_ENV := ZSR_PAD_NETS=bond_pad
READBACK_CELLS := kit
READBACK_OPTIONS := --reports-at-corner --judge-bounds
METAL_150_LAYOUT ?= $(error METAL_150_LAYOUT is the ECO's layout folder)
METAL_EDITS := $(METAL_150_LAYOUT)/edits.tsv

$(LAYOUT_DIR)/metal.stamp: $(METAL_150_LAYOUT)/metal.stamp
	@mkdir -p $(@D)
	cp $(METAL_150_LAYOUT)/final.odb $(METAL_150_LAYOUT)/final.def $(METAL_150_LAYOUT)/final.v $(@D)/
	touch $@
endif

.PHONY: metal-stage
metal-stage: $(LAYOUT_DIR)/metal.stamp

# the spare flops that no chain holds: the base's, less the one the ECO uses
$(LAYOUT_DIR)/spare_flops.txt: $(LAYOUT_DIR)/metal.stamp
	awk -F '\t' 'NR == FNR { if ($$1 == "spare") used[$$2] = 1; next } FNR > 1 && $$2 == "sg13g2_sdfrbp_1" && !($$1 in used) { print $$1 }' \
	  $(METAL_EDITS) $(METAL_BASE_DIR)/layout/spares.tsv > $@
else
METAL_MAKE = $(MAKE) --no-print-directory -o $(METAL_BUILD)/layout/final.odb BUILD=$(METAL_BUILD) ZSR_GRADE=150 \
  ZSR_METAL=150 METAL_BASE_DIR=$(SPARE_BUILD) RTL_SOURCES="$(METAL_RTL)"
METAL137_MAKE = $(MAKE) --no-print-directory -o $(METAL137_BUILD)/layout/final.odb BUILD=$(METAL137_BUILD) ZSR_GRADE=137 \
  ZSR_METAL=137 ZSR_CORE_PERIOD=7.299 METAL_BASE_DIR=$(SPARE_BUILD) METAL_150_LAYOUT=$(METAL_BUILD)/layout \
  RTL_SOURCES="$(METAL_RTL)"
METAL_LAYOUT_DIR := $(METAL_BUILD)/layout
METAL_FINAL_DB := $(METAL_LAYOUT_DIR)/final.odb
METAL_EQ_DIR := $(METAL_BUILD)/eq
METAL_CORES ?= 6
METAL_SOURCE_TARGET := $(if $(METAL_SOURCE_READY),,metal-source)
METAL_BENCH_FILES := $(METAL_BUILD)/source/rtl/zsr_pkg.sv $(METAL_BUILD)/source/tb/zsr_model_pkg.sv \
  $(METAL_BUILD)/source/tb/zsr_chip_tb.sv

.PHONY: metal-synth metal-layout metal-layers metal-final-checks metal-equivalence metal-signoff metal-signoff-all \
  metal-picture metal-map metal-timing-check metal-handoff metal-handoff-update metal-netlist-bench metal-function \
  metal137-signoff metal-readback metal-layers-test metal-cells

# the ECO's RTL synthesized, for the equivalence of the layout's netlist
metal-synth: $(METAL_SOURCE_TARGET)
	$(METAL_MAKE) synth

# The base's final layout and its scan description come first.
metal-layout: $(METAL_SOURCE_TARGET) spare-layout
	$(SPARE_MAKE) scan-chains SCAN_CHAIN_DB=$(SPARE_FINAL_DB) SCAN_CHECK_DIR=$(SPARE_BUILD)/scan_check
	$(METAL_MAKE) metal-stage
	$(METAL_MAKE) final-timing gds
	$(METAL137_MAKE) metal-stage
	$(METAL137_MAKE) final-timing

# Only metal and via layers may differ between the base's GDS and the ECO's.
metal-layers: metal-layout
	$(PYTHON_EXE) scripts/gds_layers.py $(SPARE_BUILD)/gds/zsr_chip.gds $(METAL_BUILD)/gds/zsr_chip.gds \
	  > $(METAL_BUILD)/gds/gds_layers.log 2>&1 || { grep -E "^(differs|gds layers)" $(METAL_BUILD)/gds/gds_layers.log; exit 1; }
	@grep -E "^(differs|gds layers)" $(METAL_BUILD)/gds/gds_layers.log
	@mkdir -p $(METAL_BUILD)/handoff
	{ echo "# Mask layers that differ between the base's GDS and the ECO's, written by scripts/gds_layers.py"; \
	  grep -E "^(differs|gds layers)" $(METAL_BUILD)/gds/gds_layers.log; } > $(METAL_BUILD)/handoff/mask_layers.txt

# The ECO's own checks at both clocks. The power runs take their activity from the patched bench.
metal-final-checks: metal-layout
	$(METAL_MAKE) power-check BENCH_FILES="$(METAL_BENCH_FILES)"
	$(METAL137_MAKE) power-check BENCH_FILES="$(METAL_BENCH_FILES)" POWER_PERIOD=7.299
	$(METAL_MAKE) $(METAL_LAYOUT_DIR)/spare_flops.txt
	$(METAL_MAKE) scan-check SCAN_CHAIN_DB=$(METAL_FINAL_DB) SCAN_DEF=$(METAL_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(METAL_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(METAL_BUILD)/scan_check HANDOFF_DIR=$(METAL_BUILD)/handoff
	$(METAL_MAKE) tm2-spacing ring-decks
	CHECK_DEF=$(METAL_LAYOUT_DIR)/final.def CHECK_CHAINS=1 CHECK_SPARES=$(METAL_LAYOUT_DIR)/spare_flops.txt \
	  openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(METAL_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(METAL_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(METAL_LAYOUT_DIR)/final_floorplan_check.log
	python3 scripts/threshold_cones.py check --partial $(METAL_LAYOUT_DIR)/final.v > $(METAL_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(METAL_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(METAL_LAYOUT_DIR)/cones.log
	$(MAKE) metal-synth
	$(MAKE) metal-layers metal-layers-test metal-cells metal-map metal-equivalence
	$(MAKE) metal-released-bench METAL_BENCH_NETLIST=$(METAL_LAYOUT_DIR)/final.v METAL_BENCH_DIR=$(METAL_BUILD)/released_bench_netlist

# Every instance of the base and the ECO, connected or not: none added, removed, resized or moved.
# It stands in for sign-off's counts, which miss the instances that have no connected pin.
metal-cells: metal-layout
	python3 scripts/metal_edits.py cells $(SPARE_BUILD)/layout/final.v $(METAL_LAYOUT_DIR)/final.v \
	  $(SPARE_BUILD)/layout/final.def $(METAL_LAYOUT_DIR)/final.def
	tests/metal_cells_test.sh $(BUILD)

# The layer comparison must fail on a base layer changed in the base's GDS, and the spare map on a
# register out of reach.
metal-layers-test: spare-layout
	PYTHON_EXE=$(PYTHON_EXE) tests/gds_layers_test.sh $(SPARE_BUILD) $(SPARE_BUILD)/gds/zsr_chip.gds
	PYTHON_EXE=$(PYTHON_EXE) tests/spare_map_test.sh $(SPARE_BUILD) $(SPARE_BUILD)/layout/final.def

# the spare map with the spares that the ECO uses
METAL_MAP := $(METAL_BUILD)/spare_map
metal-map: scripts/spare_map.tcl $(METAL_FINAL_DB)
	@mkdir -p $(METAL_MAP)
	awk -F '\t' 'BEGIN { print "spare" } $$1 == "spare" { print $$2 }' $(METAL_LAYOUT_DIR)/edits.tsv > $(METAL_MAP)/used.tsv
	status=0; MAP_DB=$(METAL_FINAL_DB) MAP_SPARES=$(SPARE_BUILD)/layout/spares.tsv MAP_EDITS=$(METAL_MAP)/used.tsv \
	  MAP_OUT=$(METAL_MAP)/spare_map.tsv laypnr -exit -no_init scripts/spare_map.tcl > $(METAL_MAP)/map.log 2>&1 || status=$$?; \
	grep -E "^(FAIL|spare map)" $(METAL_MAP)/map.log; \
	$(PYTHON_EXE) scripts/spare_map_picture.py $(METAL_MAP)/spare_map.tsv $(METAL_MAP)/spare_map.png || status=1; exit $$status

metal-picture: metal-layout
	$(METAL_MAKE) $(METAL_LAYOUT_DIR)/final.png
	cp $(METAL_LAYOUT_DIR)/final_small.png doc/images/zsr_chip_metal_final.png

# Equivalence of the ECO's layout with its patched RTL
metal-equivalence: $(METAL_EQ_DIR)/report.json

$(METAL_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(METAL_BUILD)/synth/synth.stamp \
  $(METAL_FINAL_DB)
	rm -rf $(METAL_EQ_DIR)/in && mkdir -p $(METAL_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(METAL_EQ_DIR)/in/ref.v --findings $(METAL_EQ_DIR)/in/ref.findings $(METAL_RTL) > $(METAL_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(METAL_FINAL_DB) ZSR_EQ_NETLIST=$(METAL_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(METAL_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(METAL_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(METAL_EQ_DIR)/in/pads.v
	cp -r $(METAL_BUILD)/synth/stages $(METAL_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(METAL_EQ_DIR)/job.yaml
	cd $$(realpath $(METAL_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(METAL_EQ_DIR)/eqcheck.out

# The patched bench, every run, on the ECO's final netlist from a random start, as sign-off's gate
# simulation starts. From an unknown start the test_mode run reads unknowns that the registers
# without a reset shift out, on the base as on the ECO.
METAL_BENCH_RUNS := workload idle dense backpressure config link_protocol link_reset core_reset chip_reset reset_sweep \
  test_mode overrun restart_plain restart_twice restart_link_reset restart_core_reset restart_mid_frame restart_cont \
  restart_burst restart_overrun
metal-netlist-bench: metal-layout
	@mkdir -p $(METAL_BUILD)/netlist_bench
	status=0; for run in $(METAL_BENCH_RUNS); do \
	  $(RELEASED_BENCH_SIM) --two-state=random:1 --two-state-module zsr_chip \
	    $(METAL_BUILD)/source/rtl/zsr_pkg.sv $(METAL_LAYOUT_DIR)/final.v $(METAL_BUILD)/source/tb/zsr_model_pkg.sv \
	    $(METAL_BUILD)/source/tb/zsr_chip_tb.sv $(CELL_MODELS) +test=$$run > $(METAL_BUILD)/netlist_bench/$$run.log 2>&1; \
	  if tail -n 1 $(METAL_BUILD)/netlist_bench/$$run.log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(METAL_BUILD)/netlist_bench/$$run.log; \
	  then echo "netlist bench $$run: pass"; else echo "netlist bench $$run: FAIL"; status=1; fi; \
	done; exit $$status

# Hand-off views of the ECO in a folder of their own: the 150 MHz views, the 137 MHz Liberty and SDC,
# the spare map and the mask layers that differ from the base
METAL_COMMITTED := handoff/release-1.5
METAL137_SMALL := $(foreach corner,$(HANDOFF_CORNERS),zsr_chip_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),zsr_chip_$(mode).sdc)

metal-handoff: metal-layout
	$(METAL_MAKE) handoff BENCH_FILES="$(METAL_BENCH_FILES)"
	$(METAL137_MAKE) $(addprefix $(METAL137_BUILD)/handoff/,$(METAL137_SMALL))
	python3 scripts/pad_net_check.py $(foreach rc,max nom min,$(METAL_BUILD)/handoff/zsr_chip_$(rc).spef)

metal-handoff-update: metal-handoff metal-layers metal-map
	@mkdir -p $(METAL_COMMITTED)
	cp $(addprefix $(METAL_BUILD)/handoff/,$(HANDOFF_SMALL)) $(METAL_COMMITTED)/
	for view in $(METAL137_SMALL); do cp $(METAL137_BUILD)/handoff/$$view $(METAL_COMMITTED)/137_$$view; done
	cp $(METAL_MAP)/spare_map.tsv $(METAL_MAP)/spare_map.png $(METAL_BUILD)/handoff/mask_layers.txt $(METAL_COMMITTED)/


# Flat timing of whole modes on the hand-off SPEF of the corner's RC at both clocks, and no negative
# slack in it or in the flow's final reports
METAL_SPEFS := $(foreach rc,max nom min,$(METAL_BUILD)/handoff/zsr_chip_$(rc).spef)
METAL_FLAT := $(foreach case,$(G150_FLAT_CASES),$(METAL_BUILD)/flat/$(case).tsv)
METAL137_FLAT := $(foreach case,$(G150_FLAT_CASES),$(METAL137_BUILD)/flat/$(case).tsv)
METAL_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(METAL_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))
METAL137_TIMING := $(subst $(METAL_BUILD)/,$(METAL137_BUILD)/,$(METAL_TIMING))

define metal_flat
$(1)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(METAL_FINAL_DB)
	@mkdir -p $$(@D)
	$(2) ZSR_BUILD=$(METAL_BUILD) FLAT_MODE=$$(word 1,$$(subst _, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst _, ,$$*)) FLAT_CELLS=kit \
	  FLAT_DB=$(METAL_FINAL_DB) FLAT_SPEF=$(METAL_BUILD)/handoff/zsr_chip_$$(if $$(filter slow,$$(word 2,$$(subst _, ,$$*))),max,min).spef \
	  FLAT_OUT=$$@ laypnr -exit scripts/flat_timing.tcl > $$(@:.tsv=.log) 2>&1 || { tail -n 3 $$(@:.tsv=.log); exit 1; }
endef
$(eval $(call metal_flat,$(METAL_BUILD),ZSR_GRADE=150 ZSR_CORE_PERIOD=6.666))
$(eval $(call metal_flat,$(METAL137_BUILD),ZSR_GRADE=137 ZSR_TIMING_VIEW=signoff ZSR_CORE_PERIOD=7.299))

metal-timing-check: scripts/timing_signs.py
	$(MAKE) $(METAL_FLAT) $(METAL137_FLAT)
	python3 scripts/timing_signs.py $(METAL_TIMING) $(METAL_FLAT) > $(METAL_BUILD)/timing_signs.log; status=$$?; \
	  grep -E "^FAIL|^timing signs" $(METAL_BUILD)/timing_signs.log; \
	  python3 scripts/timing_signs.py $(METAL137_TIMING) $(METAL137_FLAT) > $(METAL137_BUILD)/timing_signs.log || status=1; \
	  grep -E "^FAIL|^timing signs" $(METAL137_BUILD)/timing_signs.log; exit $$status

# The Liberty read-back after each sign-off run, with the bounds judged on the flat timing
metal-readback:
	$(METAL_MAKE) handoff-readback SIGNOFF_FUNC_TIMING=$(BUILD)/signoff/zsr_chip_metal/timing/func
	$(METAL137_MAKE) $(foreach rc,max nom min,$(METAL137_BUILD)/handoff/zsr_chip_$(rc).spef)
	$(METAL137_MAKE) handoff-readback SIGNOFF_FUNC_TIMING=$(BUILD)/signoff/zsr_chip_metal_137/timing/func

# design and bench of the ECO's configurations: the patched bench on the patched sources
metal-function: metal-source
	signoff run signoff/zsr_chip_metal.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/metal_bench -j $(CORES)

check: metal-function

metal-signoff: $(METAL_SOURCE_TARGET) metal-synth metal-layout
	signoff run signoff/zsr_chip_metal.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_metal -j $(METAL_CORES)

metal137-signoff: $(METAL_SOURCE_TARGET) metal-synth metal-layout
	signoff run signoff/zsr_chip_metal_137.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_metal_137 -j $(METAL_CORES)

# The hand-off views come before the sign-off runs, which compare them with the committed copies, and
# the read-back after them.
metal-signoff-all: metal-layout
	status=0; \
	$(MAKE) metal-final-checks || status=1; \
	$(MAKE) metal-netlist-bench || status=1; \
	$(MAKE) metal-handoff || status=1; \
	$(MAKE) metal-timing-check || status=1; \
	$(MAKE) metal-signoff || status=1; \
	$(MAKE) metal137-signoff || status=1; \
	$(MAKE) metal-readback || status=1; \
	exit $$status
endif
