# Synthesis and layout of zsr_chip, through global placement and a global-route trial, with the
# equivalence check of the placed netlist and the early sign-off
#
# Each step keeps a stamp of its inputs' content, so a step runs again only when a script, a setting,
# a constraint or an earlier result really changed.

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
EQ_DIR := $(BUILD)/eq
EARLY_DIR := $(BUILD)/signoff/early
export ZSR_BUILD := $(BUILD)

RTL_SOURCES := rtl/zsr_pkg.sv $(filter-out rtl/zsr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The bond pad load of sdc/pad_load.sdc is read by release 1.3's own stages alone.
SDC_FILES := $(filter-out sdc/pad_load.sdc,$(sort $(wildcard sdc/*.sdc)))
SYNTH_KEEP := zsr_core link_receiver link_fifo config_bank page_writer scanner compactor \
  run_length_coder input_bank output_bank test_control clock_divider sram_256x64 \
  clock_gate clock_mux scan_out_mux synchronizer reset_sync

NETLIST := $(SYNTH_DIR)/zsr_chip.v
FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
SCAN_DB := $(LAYOUT_DIR)/1_scan.odb
POWER_DB := $(LAYOUT_DIR)/2_power.odb
PLACE_DB := $(LAYOUT_DIR)/3_place.odb
TIMING_MODES := func capture shift
PLACE_TIMING := $(foreach mode,$(TIMING_MODES),$(LAYOUT_DIR)/3_place_timing_$(mode).rpt)
GROUTE_DB := $(LAYOUT_DIR)/4_groute.odb
PICTURE := $(LAYOUT_DIR)/placed.png
EQ_REPORT := $(EQ_DIR)/report.json

KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB := $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM_LIB := $(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

export TMPDIR := /tmp

.PHONY: synth floorplan scan power place groute picture final-picture layout equivalence early tools-present FORCE

# A failed step leaves no result behind, so the next call runs it again.
.DELETE_ON_ERROR:

synth: $(NETLIST) $(SYNTH_DIR)/cells.rpt
floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
power: $(POWER_DB)
place: $(PLACE_DB) $(PLACE_TIMING)
groute: $(GROUTE_DB)
picture: $(PICTURE)
layout: groute picture
equivalence: $(EQ_REPORT)

early: $(PLACE_DB) $(PLACE_TIMING)
	signoff run signoff/zsr_chip.toml --early $(LAYOUT_DIR)/3_place.def --out $(EARLY_DIR)

# A stamp holds the sums of its inputs and is rewritten only when they change.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.next
	@cmp -s $@.next $@ && rm $@.next || mv $@.next $@
endef

$(SYNTH_DIR)/synth.stamp: tools/synth.tcl $(RTL_SOURCES) $(SDC_FILES) FORCE
	$(stamp)

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	gatesyn tools/synth.tcl $@ sdc/flow.sdc "$(SYNTH_KEEP)" $(RTL_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1

$(SYNTH_DIR)/cells.rpt: flow/cells.tcl flow/settings.tcl $(SYNTH_DIR)/synth.stamp $(NETLIST)
	laypnr -exit flow/cells.tcl > $(SYNTH_DIR)/cells.log 2>&1

$(LAYOUT_DIR)/1_floorplan.stamp: flow/floorplan.tcl flow/settings.tcl flow/checks.tcl $(SYNTH_DIR)/synth.stamp FORCE
	$(stamp)

$(FLOORPLAN_DB): $(LAYOUT_DIR)/1_floorplan.stamp $(NETLIST)
	laypnr -exit flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1

# Scan flops go in before the grid, since the kit's scan swap fails once the grid is built.
$(LAYOUT_DIR)/1_scan.stamp: flow/scan_swap.tcl flow/settings.tcl $(LAYOUT_DIR)/1_floorplan.stamp FORCE
	$(stamp)

$(SCAN_DB): $(LAYOUT_DIR)/1_scan.stamp $(FLOORPLAN_DB)
	laypnr -exit flow/scan_swap.tcl > $(LAYOUT_DIR)/1_scan.log 2>&1

$(LAYOUT_DIR)/2_power.stamp: flow/power.tcl flow/settings.tcl flow/checks.tcl $(LAYOUT_DIR)/1_scan.stamp FORCE
	$(stamp)

$(POWER_DB): $(LAYOUT_DIR)/2_power.stamp $(SCAN_DB)
	laypnr -exit flow/power.tcl > $(LAYOUT_DIR)/2_power.log 2>&1

$(LAYOUT_DIR)/3_place.stamp: flow/place.tcl flow/settings.tcl flow/checks.tcl flow/backend.tcl flow/view.tcl flow/release13.tcl $(SDC_FILES) $(LAYOUT_DIR)/2_power.stamp FORCE
	$(stamp)

$(PLACE_DB): $(LAYOUT_DIR)/3_place.stamp $(POWER_DB)
	laypnr -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1

# Each mode is timed with its own constraints, and a gap in them stops the step.
$(LAYOUT_DIR)/3_place_timing_%.rpt: flow/timing.tcl flow/checks.tcl flow/backend.tcl flow/view.tcl $(LAYOUT_DIR)/3_place.stamp $(PLACE_DB)
	ZSR_MODE=$* laypnr -exit flow/timing.tcl > $(LAYOUT_DIR)/3_place_timing_$*.log 2>&1

$(LAYOUT_DIR)/4_groute.stamp: flow/groute.tcl flow/settings.tcl $(LAYOUT_DIR)/3_place.stamp FORCE
	$(stamp)

$(GROUTE_DB): $(LAYOUT_DIR)/4_groute.stamp $(PLACE_DB)
	laypnr -exit flow/groute.tcl > $(LAYOUT_DIR)/4_groute.log 2>&1

$(PICTURE): flow/picture.tcl $(LAYOUT_DIR)/3_place.stamp $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# Equivalence of the placed netlist with the RTL, in the functional mode
# The checker takes pad cells as boxes, which would stop the scan_en and test_mode constants at their
# pads, so both designs read the pads from plain models instead of the pad Liberty. The checker refuses
# inputs in its own folder and paths through links, so it runs in the real folder with inputs below.
# The scan groups' clones of the unit clock gates are folded back first, once they are seen to be copies.
$(EQ_REPORT): tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(RTL_SOURCES) $(SYNTH_DIR)/synth.stamp $(PLACE_DB)
	rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_SOURCES) > $(EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(PLACE_DB) ZSR_EQ_NETLIST=$(EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(EQ_DIR)/in/pads.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(EQ_DIR)/eqcheck.out

FORCE:

# picture of the final layout; the small one is the README's doc/images/zsr_chip_final.png
final-picture: $(LAYOUT_DIR)/final.png
	cp $(LAYOUT_DIR)/final_small.png doc/images/zsr_chip_final.png

$(LAYOUT_DIR)/final.png: flow/picture.tcl $(LAYOUT_DIR)/final.def
	ZSR_PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1

# The installed tools that the flow and the checks call; CI cannot install them.
INSTALLED_TOOLS := signoff gatesyn laypnr eqcheck poppy openroad klayout
tools-present:
	@for tool in $(INSTALLED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
