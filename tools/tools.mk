# Synthesis and layout of zsr_chip, through global placement and a global-route trial
#
# Each step keeps a stamp of its inputs' content, so a step runs again only when a script, a setting,
# a constraint or an earlier result really changed.

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
export ZSR_BUILD := $(BUILD)

RTL_SOURCES := rtl/zsr_pkg.sv $(filter-out rtl/zsr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard sdc/*.sdc))
SYNTH_KEEP := zsr_core link_receiver link_fifo config_bank page_writer scanner compactor \
  run_length_coder input_bank output_bank test_control clock_divider sram_256x64 \
  clock_gate clock_mux scan_out_mux synchronizer reset_sync

NETLIST := $(SYNTH_DIR)/zsr_chip.v
FLOORPLAN_DB := $(LAYOUT_DIR)/1_floorplan.odb
POWER_DB := $(LAYOUT_DIR)/2_power.odb
PLACE_DB := $(LAYOUT_DIR)/3_place.odb
PLACE_TIMING := $(LAYOUT_DIR)/3_place_timing.rpt
GROUTE_DB := $(LAYOUT_DIR)/4_groute.odb
PICTURE := $(LAYOUT_DIR)/placed.png

export TMPDIR := /tmp

.PHONY: synth floorplan power place groute picture layout FORCE

synth: $(NETLIST) $(SYNTH_DIR)/cells.rpt
floorplan: $(FLOORPLAN_DB)
power: $(POWER_DB)
place: $(PLACE_DB) $(PLACE_TIMING)
groute: $(GROUTE_DB)
picture: $(PICTURE)
layout: groute picture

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

$(LAYOUT_DIR)/1_floorplan.stamp: flow/floorplan.tcl flow/settings.tcl $(SYNTH_DIR)/synth.stamp FORCE
	$(stamp)

$(FLOORPLAN_DB): $(LAYOUT_DIR)/1_floorplan.stamp $(NETLIST)
	laypnr -exit flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1

$(LAYOUT_DIR)/2_power.stamp: flow/power.tcl flow/settings.tcl $(LAYOUT_DIR)/1_floorplan.stamp FORCE
	$(stamp)

$(POWER_DB): $(LAYOUT_DIR)/2_power.stamp $(FLOORPLAN_DB)
	laypnr -exit flow/power.tcl > $(LAYOUT_DIR)/2_power.log 2>&1

$(LAYOUT_DIR)/3_place.stamp: flow/place.tcl flow/settings.tcl $(SDC_FILES) $(LAYOUT_DIR)/2_power.stamp FORCE
	$(stamp)

$(PLACE_DB): $(LAYOUT_DIR)/3_place.stamp $(POWER_DB)
	laypnr -exit flow/place.tcl > $(LAYOUT_DIR)/3_place.log 2>&1

$(PLACE_TIMING): flow/timing.tcl $(LAYOUT_DIR)/3_place.stamp $(PLACE_DB)
	laypnr -exit flow/timing.tcl > $(LAYOUT_DIR)/3_place_timing.log 2>&1

$(LAYOUT_DIR)/4_groute.stamp: flow/groute.tcl flow/settings.tcl $(LAYOUT_DIR)/3_place.stamp FORCE
	$(stamp)

$(GROUTE_DB): $(LAYOUT_DIR)/4_groute.stamp $(PLACE_DB)
	laypnr -exit flow/groute.tcl > $(LAYOUT_DIR)/4_groute.log 2>&1

$(PICTURE): flow/picture.tcl $(LAYOUT_DIR)/3_place.stamp $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

FORCE:
