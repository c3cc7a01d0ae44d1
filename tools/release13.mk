# Release 1.3: the timing ECO on release 1.2's final database, its reports in release 1.3's timing
# view, GDS, own checks, equivalence and sign-off

R13_BUILD := $(BUILD)/r13
R13_LAYOUT_DIR := $(R13_BUILD)/layout
R13_START := $(ECO_FINAL_DB)
R13_FINAL_DB := $(R13_LAYOUT_DIR)/final.odb
R13_DEF := $(R13_LAYOUT_DIR)/final.def
R13_GDS := $(R13_BUILD)/gds/zsr_chip.gds
R13_EQ_DIR := $(R13_BUILD)/eq
R13_SCRIPTS := flow/timing_eco.tcl flow/release13.tcl flow/eco_route.tcl flow/settings.tcl flow/checks.tcl \
  flow/backend.tcl sdc/pad_load.sdc $(SDC_FILES)
R13_VIEWS := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(R13_LAYOUT_DIR)/view_$(mode)_$(corner).tsv))
R13_TIMING := $(foreach mode,func capture shift,$(foreach corner,slow typical fast,$(R13_LAYOUT_DIR)/final_timing_$(mode)_$(corner).rpt))
R13_CORES ?= 8

.PHONY: r13-edits r13-layout r13-timing r13-equivalence r13-signoff

r13-edits: $(R13_LAYOUT_DIR)/timing_edits.tsv
r13-timing: $(R13_TIMING)
r13-equivalence: $(R13_EQ_DIR)/report.json

# release 1.2's layout in release 1.3's view, one mode and corner a session
$(R13_LAYOUT_DIR)/view_%.tsv: $(R13_SCRIPTS) $(R13_START)
	@mkdir -p $(@D)
	ZSR_BUILD=$(R13_BUILD) ZSR_STEP=view ZSR_ECO_START=$(R13_START) ZSR_MODE=$(word 1,$(subst _, ,$*)) \
	  ZSR_CORNER=$(word 2,$(subst _, ,$*)) laypnr -exit flow/timing_eco.tcl > $(@:.tsv=.log) 2>&1 \
	  || { tail -n 3 $(@:.tsv=.log); exit 1; }

# The edit list is fixed before the database is touched.
$(R13_LAYOUT_DIR)/timing_edits.tsv: $(R13_SCRIPTS) $(R13_VIEWS)
	ZSR_BUILD=$(R13_BUILD) ZSR_STEP=edits ZSR_ECO_START=$(R13_START) laypnr -exit flow/timing_eco.tcl \
	  > $(R13_LAYOUT_DIR)/edits.log 2>&1 || { tail -n 3 $(R13_LAYOUT_DIR)/edits.log; exit 1; }
	@grep -E "^host_ready" $(R13_LAYOUT_DIR)/edits.log

$(R13_LAYOUT_DIR)/2_route.odb: $(R13_SCRIPTS) $(R13_LAYOUT_DIR)/timing_edits.tsv $(R13_START)
	ZSR_BUILD=$(R13_BUILD) ZSR_STEP=apply ZSR_ECO_START=$(R13_START) laypnr -exit flow/timing_eco.tcl \
	  > $(R13_LAYOUT_DIR)/apply.log 2>&1 || { tail -n 3 $(R13_LAYOUT_DIR)/apply.log; exit 1; }

$(R13_FINAL_DB): flow/eco_finish.tcl $(R13_SCRIPTS) $(R13_LAYOUT_DIR)/2_route.odb
	ZSR_BUILD=$(R13_BUILD) ZSR_FROM=2_route laypnr -exit flow/eco_finish.tcl \
	  > $(R13_LAYOUT_DIR)/final.log 2>&1 || { tail -n 3 $(R13_LAYOUT_DIR)/final.log; exit 1; }

$(R13_DEF): $(R13_FINAL_DB)

# the flow's own final reports of release 1.3, in its timing view
$(R13_LAYOUT_DIR)/final_timing_%.rpt: $(R13_SCRIPTS) $(R13_FINAL_DB)
	ZSR_BUILD=$(R13_BUILD) ZSR_STEP=report ZSR_ECO_START=$(R13_FINAL_DB) ZSR_MODE=$(word 1,$(subst _, ,$*)) \
	  ZSR_CORNER=$(word 2,$(subst _, ,$*)) laypnr -exit flow/timing_eco.tcl > $(@:.rpt=.log) 2>&1 \
	  || { tail -n 3 $(@:.rpt=.log); exit 1; }

# GDS with seal ring and fill by the release's rules
r13-layout: $(R13_DEF) $(R13_TIMING)
	$(MAKE) $(R13_GDS) GDS_DEF=$(R13_DEF) GDS_DIR=$(R13_BUILD)/gds
	@for report in $(R13_TIMING); do echo "$$(basename $$report .rpt): $$(sed -n 2,5p $$report | tr '\n' ' ')"; done

# Equivalence of release 1.3's layout with the patched RTL
$(R13_EQ_DIR)/report.json: tools/eqcheck_job.sh tools/eqcheck_pads.v tools/eqcheck_unclone.tcl $(ECO_SYNTH_DIR)/synth.stamp \
  $(ECO_NETLIST) $(R13_FINAL_DB)
	rm -rf $(R13_EQ_DIR)/in && mkdir -p $(R13_EQ_DIR)/in
	gatesyn ref --top zsr_chip --lib $(STDCELL_LIB) --lib $(IO_LIB) --lib $(SRAM_LIB) \
	  -o $(R13_EQ_DIR)/in/ref.v --findings $(R13_EQ_DIR)/in/ref.findings $(ECO_RTL) > $(R13_EQ_DIR)/ref.log 2>&1
	ZSR_EQ_DB=$(R13_FINAL_DB) ZSR_EQ_NETLIST=$(R13_EQ_DIR)/in/net.v laypnr -exit tools/eqcheck_unclone.tcl \
	  > $(R13_EQ_DIR)/unclone.log 2>&1 || { tail -n 3 $(R13_EQ_DIR)/unclone.log; exit 1; }
	cp tools/eqcheck_pads.v $(R13_EQ_DIR)/in/pads.v
	cp -r $(ECO_SYNTH_DIR)/stages $(R13_EQ_DIR)/in/stages
	tools/eqcheck_job.sh net.v $(STDCELL_LIB) $(SRAM_LIB) > $(R13_EQ_DIR)/job.yaml
	cd $$(realpath $(R13_EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -n 4 eqcheck.out; exit 1; }
	@tail -n 1 $(R13_EQ_DIR)/eqcheck.out

r13-signoff: eco-source eco-synth r13-layout
	signoff run signoff/zsr_chip_r13.toml -D build=$(BUILD) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip_r13 -j $(R13_CORES)

# Flat timing of whole modes on the hand-off SPEF of the corner's RC: release 1.3's with its own views'
# conventions, and release 1.2's as its views were written (the platform's cell Liberty, the 1.62 pF
# pad nets), which the sign check must fail.
FLAT_CASES := $(foreach mode,func capture shift,$(foreach corner,slow fast,$(mode)_$(corner)))
R13_FLAT := $(foreach case,$(FLAT_CASES),$(R13_BUILD)/flat/$(case).tsv)
ECO_FLAT := $(foreach case,$(FLAT_CASES),$(ECO_BUILD)/flat/$(case).tsv)
flat_rc = $(if $(filter slow,$(1)),max,min)

.PHONY: r13-timing-check r13-timing-check-test

$(R13_BUILD)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(R13_FINAL_DB) $(R13_HANDOFF_SPEFS)
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CELLS=kit FLAT_DB=$(R13_FINAL_DB) \
	  FLAT_SPEF=$(R13_BUILD)/handoff/zsr_chip_$(call flat_rc,$(word 2,$(subst _, ,$*))).spef FLAT_OUT=$@ \
	  laypnr -exit scripts/flat_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

$(ECO_BUILD)/handoff/zsr_chip_%.spef: flow/handoff.tcl $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	ZSR_BUILD=$(ECO_BUILD) ZSR_VIEW=spef_$* laypnr -exit flow/handoff.tcl > $(ECO_BUILD)/handoff/spef_$*.log 2>&1 \
	  || { tail -n 3 $(ECO_BUILD)/handoff/spef_$*.log; exit 1; }

$(ECO_BUILD)/flat/%.tsv: scripts/flat_timing.tcl $(SDC_FILES) $(ECO_FINAL_DB) $(ECO_BUILD)/handoff/zsr_chip_max.spef \
  $(ECO_BUILD)/handoff/zsr_chip_min.spef
	@mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CELLS=platform FLAT_DB=$(ECO_FINAL_DB) \
	  FLAT_SPEF=$(ECO_BUILD)/handoff/zsr_chip_$(call flat_rc,$(word 2,$(subst _, ,$*))).spef FLAT_OUT=$@ \
	  laypnr -exit scripts/flat_timing.tcl > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

# No negative setup or hold in release 1.3's own reports or its flat timing, in any mode at slow or fast
r13-timing-check: scripts/timing_signs.py $(R13_TIMING) $(R13_FLAT)
	python3 scripts/timing_signs.py $(R13_TIMING) $(R13_FLAT) > $(R13_BUILD)/timing_signs.log; status=$$?; \
	  grep -E "^FAIL|^timing signs" $(R13_BUILD)/timing_signs.log; exit $$status

r13-timing-check-test: scripts/timing_signs.py $(ECO_FLAT)
	@if python3 scripts/timing_signs.py $(ECO_FLAT) > $(ECO_BUILD)/flat/timing_signs.log; then \
	  echo "timing signs: passed release 1.2's flat timing"; exit 1; fi
	@grep -E "^FAIL" $(ECO_BUILD)/flat/timing_signs.log | sed 's/^/expected: /'
	@grep -q -E "^FAIL" $(ECO_BUILD)/flat/timing_signs.log
