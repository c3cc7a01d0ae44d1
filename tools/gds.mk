# GDS of zsr_chip with seal ring and fill, the sign-off decks, the TopMetal2 spacing check and the
# hand-off views

GDS_DIR := $(BUILD)/gds
HANDOFF_DIR := $(BUILD)/handoff
GDS_DEF ?= $(LAYOUT_DIR)/final.def
GDS_STREAM := $(GDS_DIR)/zsr_chip.stream.gds
SEAL_RING := $(GDS_DIR)/sealring.gds
CHIP_GDS := $(GDS_DIR)/zsr_chip.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func capture shift
# Each Liberty view is timed on the SPEF of its corner's RC, as sign-off times that corner.
HANDOFF_RC := slow:max typical:nom fast:min
rc_of = $(word 2,$(subst :, ,$(filter $(1):%,$(HANDOFF_RC))))
# The small views are kept in the repository's handoff/ folder, and sign-off compares them with a rebuild.
HANDOFF_SMALL := zsr_chip.lef $(foreach corner,$(HANDOFF_CORNERS),zsr_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),zsr_chip_$(mode).sdc) scan_chains.txt scan_chains.def \
  $(foreach mode,func shift,$(foreach net,VDD VSS,ir_$(mode)_$(net).png ir_$(mode)_$(net).tsv))
HANDOFF_SPEFS := $(foreach rc,max nom min,$(HANDOFF_DIR)/zsr_chip_$(rc).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/zsr_chip.gds $(HANDOFF_DIR)/zsr_chip.v $(HANDOFF_SPEFS) \
  $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL))
READBACK_DIR := $(HANDOFF_DIR)/readback
SIGNOFF_FUNC_TIMING ?= $(BUILD)/signoff/zsr_chip/timing/func
# The releases' views keep sign-off's platform copy of the cell Liberty and the extracted pad nets. A
# grade sets these for its own view (tools/grade150.mk).
HANDOFF_ENV ?=
READBACK_CELLS ?= signoff
READBACK_OPTIONS ?=

.PHONY: gds tm2-spacing tm2-spacing-test ring-decks ring-decks-test decks handoff handoff-update handoff-readback handoff-readback-test \
  pad-nets-check

gds: $(CHIP_GDS)
tm2-spacing: $(GDS_DIR)/tm2_spacing.rpt
ring-decks: $(GDS_DIR)/ring_decks.rpt
handoff: $(HANDOFF_VIEWS)

handoff-update: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SMALL))
	@mkdir -p handoff
	cp $^ handoff/

# The final DEF comes with the final database.
$(LAYOUT_DIR)/final.def: $(FINAL_DB)

$(GDS_STREAM): scripts/stream_gds.py $(GDS_DEF)
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(GDS_DEF) --out $@ > $(GDS_DIR)/stream.log 2>&1 \
	  || { tail -n 5 $(GDS_DIR)/stream.log; exit 1; }

# The kit's seal ring fills the die, whose size is read from the DEF.
$(SEAL_RING): $(GDS_DEF)
	@mkdir -p $(@D)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  $$(awk '/^DIEAREA/ { print "-rd offset_x=" $$3 / 1000, "-rd offset_y=" $$4 / 1000, \
	    "-rd width=" ($$7 - $$3) / 1000, "-rd height=" ($$8 - $$4) / 1000 }' $(GDS_DEF)) \
	  -rd output=$@ > $(GDS_DIR)/sealring.log 2>&1
	@test -s $@

$(CHIP_GDS): scripts/fill_chip.py $(GDS_STREAM) $(SEAL_RING) $(GDS_DEF)
	$(PYTHON_EXE) scripts/fill_chip.py --in $(GDS_STREAM) --seal $(SEAL_RING) --def $(GDS_DEF) --out $@ \
	  --report $(GDS_DIR)/fill.rpt > $(GDS_DIR)/fill.log 2>&1 || { tail -n 5 $(GDS_DIR)/fill.log; exit 1; }
	@cat $(GDS_DIR)/fill.rpt

# TopMetal2 lines over 5 um wide need 5 um beside any TopMetal2 that runs along them for over 50 um.
$(GDS_DIR)/tm2_spacing.rpt: scripts/check_tm2_spacing.py $(CHIP_GDS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHIP_GDS) --report $@.next
	@mv $@.next $@

# The kit's main and maximal decks on the pad ring cut out of the GDS, since the sign-off command's deck
# run reads nothing inside a pad, where abutting pads meet
RING_DECK_THREADS ?= 4
$(GDS_DIR)/ring_decks.rpt: scripts/ring_decks.py $(CHIP_GDS)
	$(PYTHON_EXE) scripts/ring_decks.py $(CHIP_GDS) --work $(GDS_DIR)/ring_decks --report $@.next \
	  --threads $(RING_DECK_THREADS) > $(GDS_DIR)/ring_decks.log 2>&1 || { tail -n 12 $(GDS_DIR)/ring_decks.log; exit 1; }
	@mv $@.next $@
	@cat $@

ring-decks-test:
	PYTHON_EXE=$(PYTHON_EXE) tests/ring_decks_test.sh $(BUILD)

tm2-spacing-test:
	PYTHON_EXE=$(PYTHON_EXE) tests/tm2_spacing_test.sh $(BUILD)

# A whole-die DRC takes 20 minutes or more.
decks: $(CHIP_GDS)
	signoff run signoff/zsr_chip.toml -D build=$(BUILD) --only drc,lvs --out $(BUILD)/signoff/decks -j 4

# hand-off views
$(HANDOFF_DIR)/zsr_chip.gds: $(CHIP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/zsr_chip.v: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/final.v $@

$(HANDOFF_DIR)/zsr_chip.lef: flow/handoff.tcl $(FINAL_DB)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) ZSR_VIEW=lef laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1

$(HANDOFF_SPEFS): $(HANDOFF_DIR)/zsr_chip_%.spef: flow/handoff.tcl flow/pad_nets.tcl $(FINAL_DB)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) ZSR_VIEW=spef_$* laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/spef_$*.log 2>&1

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/zsr_chip_$(corner).lib $(READBACK_DIR)/flat_$(corner).tsv: \
  $(HANDOFF_DIR)/zsr_chip_$(call rc_of,$(corner)).spef))

$(HANDOFF_DIR)/zsr_chip_%.lib: flow/handoff.tcl flow/signoff_libs.tcl $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) ZSR_VIEW=lib_$* ZSR_SPEF=$(filter %.spef,$^) laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/lib_$*.log 2>&1

$(HANDOFF_DIR)/zsr_chip_%.sdc: flow/handoff.tcl $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	$(HANDOFF_ENV) ZSR_VIEW=sdc_$* laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1

# The scan checks trace their own description from the stage they check, this one the final layout.
$(HANDOFF_DIR)/scan_chains.txt: flow/scan_chains.tcl flow/settings.tcl $(FINAL_DB)
	@mkdir -p $(@D)
	ZSR_CHAIN_DB=$(FINAL_DB) ZSR_HANDOFF=$(HANDOFF_DIR) laypnr -exit flow/scan_chains.tcl \
	  > $(HANDOFF_DIR)/scan_chains.log 2>&1 || { tail -n 3 $(HANDOFF_DIR)/scan_chains.log; exit 1; }

$(HANDOFF_DIR)/scan_chains.def: $(HANDOFF_DIR)/scan_chains.txt

# Liberty read-back: the Liberty views as a black box on the board against the flat timing of the
# final layout on the same SPEF, one corner a session each, and against the sign-off command's reports.
# The layout's own reports are at the nominal RC, so they are held against a flat session on that.
handoff-readback: scripts/port_readback.py $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/model_$(corner).tsv \
  $(READBACK_DIR)/flat_$(corner).tsv $(READBACK_DIR)/nominal_$(corner).tsv $(LAYOUT_DIR)/final_timing_func_$(corner).rpt)
	python3 scripts/port_readback.py $(READBACK_OPTIONS) $(READBACK_DIR) $(LAYOUT_DIR) $(SIGNOFF_FUNC_TIMING) $(HANDOFF_CORNERS) \
	  > $(READBACK_DIR)/readback.txt; status=$$?; grep -E "^(PASS|FAIL)|^clock-to-output|^flat clock|^bound" $(READBACK_DIR)/readback.txt; exit $$status

$(READBACK_DIR)/model_%.tsv: scripts/port_timing.tcl $(SDC_FILES) $(HANDOFF_DIR)/zsr_chip_%.lib $(HANDOFF_DIR)/zsr_chip.lef
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_MODEL=$(HANDOFF_DIR)/zsr_chip_$*.lib PORT_OUT=$@ openroad -exit -no_init scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

$(READBACK_DIR)/flat_%.tsv: scripts/port_timing.tcl flow/signoff_libs.tcl $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_CELLS=$(READBACK_CELLS) PORT_DB=$(FINAL_DB) PORT_SPEF=$(filter %.spef,$^) PORT_OUT=$@ laypnr -exit scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

$(READBACK_DIR)/nominal_%.tsv: scripts/port_timing.tcl $(SDC_FILES) $(FINAL_DB) $(HANDOFF_DIR)/zsr_chip_nom.spef
	@mkdir -p $(@D)
	PORT_CORNER=$* PORT_DB=$(FINAL_DB) PORT_SPEF=$(filter %.spef,$^) PORT_OUT=$@ laypnr -exit scripts/port_timing.tcl \
	  > $(@:.tsv=.log) 2>&1 || { tail -n 3 $(@:.tsv=.log); exit 1; }

# The read-back must fail where the fast view carries the slow corner's figures, or where the fast
# flat session is timed on the nominal SPEF.
handoff-readback-test: $(foreach table,model flat nominal,$(READBACK_DIR)/$(table)_fast.tsv) $(HANDOFF_DIR)/zsr_chip_slow.lib
	READBACK_OPTIONS="$(READBACK_OPTIONS)" tests/readback_test.sh $(BUILD) $(SIGNOFF_FUNC_TIMING)

# Every pad net of the hand-off SPEF must carry the bond pad's own capacitance, within the range
# derived in run record "Pad nets' load". The views of releases 1.0 to 1.2 are written without
# ZSR_PAD_NETS=bond_pad and fail it.
pad-nets-check: scripts/pad_net_check.py $(HANDOFF_SPEFS)
	python3 scripts/pad_net_check.py $(HANDOFF_SPEFS)
