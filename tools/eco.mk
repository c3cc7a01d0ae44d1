# Threshold rule ECO of release 1.2: synthesis of the patched sources, the change on the release's final
# database with its route, repair, GDS and equivalence, and the ECO's sign-off run

ECO_BUILD := $(BUILD)/eco
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_EQ_DIR := $(ECO_BUILD)/eq
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/source/rtl/%,$(RTL_SOURCES))
ECO_NETLIST := $(ECO_SYNTH_DIR)/zsr_chip.v
ECO_EDITS := $(ECO_LAYOUT_DIR)/threshold_edits.tsv
ECO_ROUTE_DB := $(ECO_LAYOUT_DIR)/2_route.odb
ECO_FINAL_DB := $(ECO_LAYOUT_DIR)/final.odb
ECO_DEF := $(ECO_LAYOUT_DIR)/final.def
ECO_GDS := $(ECO_BUILD)/gds/zsr_chip.gds
ECO_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/backend.tcl
ECO_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(ECO_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))
ECO_CORES ?= 4

.PHONY: eco-synth eco-layout eco-timing eco-cones eco-cones-test eco-equivalence eco-signoff eco-decks

eco-synth: $(ECO_NETLIST)
eco-timing: $(ECO_TIMING)
eco-equivalence: $(ECO_EQ_DIR)/report.json

# synthesis of the patched copy, with the release's script and settings
ifeq ($(filter 150,$(ZSR_GRADE))$(ZSR_METAL),)
$(ECO_RTL): $(ECO_BUILD)/source/patched
endif

$(ECO_SYNTH_DIR)/synth.stamp: tools/synth.tcl $(ECO_RTL) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.stamp
	gatesyn tools/synth.tcl $@ sdc/flow.sdc "$(SYNTH_KEEP)" $(ECO_RTL) > $(ECO_SYNTH_DIR)/synth.log 2>&1

# The edit list is read from the release's final netlist, and each changed compare is checked on all
# of its inputs before the layout is touched.
$(ECO_LAYOUT_DIR)/eco.stamp: scripts/threshold_cones.py flow/eco_function.tcl $(ECO_SCRIPTS) $(SDC_FILES) \
  $(LAYOUT_DIR)/final.stamp FORCE
	$(stamp)

$(ECO_EDITS): $(ECO_LAYOUT_DIR)/eco.stamp $(FINAL_DB)
	python3 scripts/threshold_cones.py edits $(LAYOUT_DIR)/final.v --out $@ > $(ECO_LAYOUT_DIR)/edits.log 2>&1 \
	  || { tail -n 3 $(ECO_LAYOUT_DIR)/edits.log; exit 1; }

# The edit and its placement are kept as 1_edit.odb, the incremental route as 2_route.odb.
$(ECO_ROUTE_DB): $(ECO_LAYOUT_DIR)/eco.stamp $(ECO_EDITS) $(FINAL_DB)
	ZSR_BUILD=$(ECO_BUILD) ZSR_ECO_START=$(FINAL_DB) laypnr -exit flow/eco_function.tcl \
	  > $(ECO_LAYOUT_DIR)/eco_function.log 2>&1 || { tail -n 3 $(ECO_LAYOUT_DIR)/eco_function.log; exit 1; }

# A repair round in each mode and corner where an end inside the core misses that the release's layout
# did not miss in the same view, slow corner first
$(ECO_LAYOUT_DIR)/start_ends_%.txt: flow/eco_repair.tcl $(ECO_SCRIPTS) $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	ZSR_BUILD=$(ECO_BUILD) ZSR_FROM=$(FINAL_DB) ZSR_TO= ZSR_MODE=$(word 1,$(subst _, ,$*)) ZSR_CORNER=$(word 2,$(subst _, ,$*)) \
	  laypnr -exit flow/eco_repair.tcl > $(@:.txt=.log) 2>&1 || { tail -n 3 $(@:.txt=.log); exit 1; }

define eco_repair
$(ECO_LAYOUT_DIR)/3_repair_$(1).odb: flow/eco_repair.tcl $(ECO_SCRIPTS) $(SDC_FILES) $(ECO_LAYOUT_DIR)/$(2).odb \
  $(ECO_LAYOUT_DIR)/start_ends_$(1).txt
	ZSR_BUILD=$(ECO_BUILD) ZSR_FROM=$(ECO_LAYOUT_DIR)/$(2).odb ZSR_TO=3_repair_$(1) ZSR_MODE=$(word 1,$(subst _, ,$(1))) \
	  ZSR_CORNER=$(word 2,$(subst _, ,$(1))) laypnr -exit flow/eco_repair.tcl > $(ECO_LAYOUT_DIR)/3_repair_$(1).log 2>&1 \
	  || { tail -n 3 $(ECO_LAYOUT_DIR)/3_repair_$(1).log; exit 1; }
endef
$(eval $(call eco_repair,func_slow,2_route))
$(eval $(call eco_repair,capture_slow,3_repair_func_slow))
$(eval $(call eco_repair,shift_slow,3_repair_capture_slow))
$(eval $(call eco_repair,func_fast,3_repair_shift_slow))
$(eval $(call eco_repair,capture_fast,3_repair_func_fast))
$(eval $(call eco_repair,shift_fast,3_repair_capture_fast))

$(ECO_FINAL_DB): flow/eco_finish.tcl $(ECO_SCRIPTS) $(ECO_LAYOUT_DIR)/3_repair_shift_fast.odb
	ZSR_BUILD=$(ECO_BUILD) ZSR_FROM=3_repair_shift_fast laypnr -exit flow/eco_finish.tcl \
	  > $(ECO_LAYOUT_DIR)/final.log 2>&1 || { tail -n 3 $(ECO_LAYOUT_DIR)/final.log; exit 1; }

$(ECO_DEF): $(ECO_FINAL_DB)

# one session for each mode and corner, with the release's report script
$(ECO_LAYOUT_DIR)/final_timing_%.rpt: flow/report.tcl flow/pad_nets.tcl $(ECO_SCRIPTS) $(SDC_FILES) $(ECO_FINAL_DB)
	ZSR_BUILD=$(ECO_BUILD) ZSR_STAGE=final ZSR_MODE=$(word 1,$(subst _, ,$*)) ZSR_CORNER=$(word 2,$(subst _, ,$*)) \
	  laypnr -exit flow/report.tcl > $(@:.rpt=.log) 2>&1

# GDS with seal ring and fill by the release's rules, from the ECO's DEF into its own folder
eco-layout: $(ECO_DEF) $(ECO_TIMING)
	$(MAKE) $(ECO_GDS) GDS_DEF=$(ECO_DEF) GDS_DIR=$(ECO_BUILD)/gds

# every compare of the ECO's layout is "at or above", and the release's are not
eco-cones: $(ECO_FINAL_DB)
	python3 scripts/threshold_cones.py check $(ECO_LAYOUT_DIR)/final.v > $(ECO_LAYOUT_DIR)/cones.log 2>&1 \
	  || { tail -n 3 $(ECO_LAYOUT_DIR)/cones.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT_DIR)/cones.log

eco-cones-test: $(FINAL_DB) $(ECO_NETLIST)
	tests/threshold_cones_test.sh $(BUILD)

# Equivalence of the ECO's layout with the patched RTL, as make equivalence does for the release
$(ECO_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(ECO_SYNTH_DIR)/synth.stamp \
  $(ECO_NETLIST) $(ECO_FINAL_DB)
	rm -rf $(ECO_EQ_DIR)/in && mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(ECO_EQ_DIR)/in/ref.v --findings $(ECO_EQ_DIR)/in/ref.findings $(ECO_RTL) > $(ECO_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(ECO_FINAL_DB) ZSR_EQ_NETLIST=$(ECO_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(ECO_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(ECO_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(ECO_EQ_DIR)/in/pads.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(ECO_EQ_DIR)/job.yaml
	cd $$(realpath $(ECO_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(ECO_EQ_DIR)/eqcheck.out

# sign-off of the ECO
eco-signoff: eco-source eco-synth eco-layout
	signoff run signoff/zsr_chip_eco.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_eco -j $(ECO_CORES)

# The whole-die DRC with the extra rules takes over an hour.
eco-decks: eco-layout
	signoff run signoff/zsr_chip_eco.toml -D build=$(BUILD) --only drc,lvs --out $(BUILD)/signoff/eco_decks -j $(ECO_CORES)
