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
HANDOFF_VIEWS := $(HANDOFF_DIR)/zsr_chip.gds $(HANDOFF_DIR)/zsr_chip.v $(HANDOFF_DIR)/zsr_chip.lef \
  $(HANDOFF_DIR)/zsr_chip.spef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/zsr_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/zsr_chip_$(mode).sdc)

.PHONY: gds tm2-spacing tm2-spacing-test decks handoff

gds: $(CHIP_GDS)
tm2-spacing: $(GDS_DIR)/tm2_spacing.rpt
handoff: $(HANDOFF_VIEWS)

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
	ZSR_VIEW=lef laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1

$(HANDOFF_DIR)/zsr_chip.spef: flow/handoff.tcl $(FINAL_DB)
	@mkdir -p $(@D)
	ZSR_VIEW=spef laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/spef.log 2>&1

$(HANDOFF_DIR)/zsr_chip_%.lib: flow/handoff.tcl $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	ZSR_VIEW=lib_$* laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/lib_$*.log 2>&1

$(HANDOFF_DIR)/zsr_chip_%.sdc: flow/handoff.tcl $(SDC_FILES) $(FINAL_DB)
	@mkdir -p $(@D)
	ZSR_VIEW=sdc_$* laypnr -exit flow/handoff.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1
