# Clock trees, routing, the timing ECO and the final layout of zsr_chip, with timing reports by mode
# and corner

TREE_DB := $(LAYOUT_DIR)/4_1_cts.odb
CTS_DB := $(LAYOUT_DIR)/4_cts.odb
GLOBAL_ROUTE_DB := $(LAYOUT_DIR)/5_groute.odb
ROUTE_DB := $(LAYOUT_DIR)/6_route.odb
ECO_DB := $(LAYOUT_DIR)/7_eco.odb
FINAL_DB := $(LAYOUT_DIR)/final.odb
BACKEND_SCRIPTS := flow/settings.tcl flow/checks.tcl flow/backend.tcl flow/view.tcl flow/release13.tcl
BACKEND_MODES := func capture shift

# report names STAGE_timing_MODE_CORNER.rpt
stage_reports = $(foreach mode,$(BACKEND_MODES),$(foreach corner,$(2),$(LAYOUT_DIR)/$(1)_timing_$(mode)_$(corner).rpt))
CTS_TIMING := $(call stage_reports,4_cts,slow fast)
GLOBAL_ROUTE_TIMING := $(call stage_reports,5_groute,slow fast)
ROUTE_TIMING := $(call stage_reports,6_route,slow fast)
FINAL_TIMING := $(call stage_reports,final,slow typical fast)

.PHONY: cts global-route route eco finish backend cts-timing global-route-timing route-timing final-timing

cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
cts-timing: $(CTS_TIMING)
global-route-timing: $(GLOBAL_ROUTE_TIMING)
route-timing: $(ROUTE_TIMING)
final-timing: $(LAYOUT_DIR)/final_timing.rpt
backend: finish final-timing

$(LAYOUT_DIR)/4_cts.stamp: flow/cts.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) $(LAYOUT_DIR)/3_place.stamp FORCE
	$(stamp)

$(TREE_DB): $(LAYOUT_DIR)/4_cts.stamp $(PLACE_DB)
	laypnr -exit flow/cts.tcl > $(LAYOUT_DIR)/4_cts.log 2>&1

# The data pads' delay is set in a session for each corner, slow first.
$(LAYOUT_DIR)/4_2_cts.odb: flow/output_delay.tcl $(BACKEND_SCRIPTS) $(TREE_DB)
	ZSR_FROM=4_1_cts ZSR_TO=4_2_cts ZSR_CORNER=slow ZSR_ROUTED=0 \
	  laypnr -exit flow/output_delay.tcl > $(LAYOUT_DIR)/4_2_cts.log 2>&1

$(CTS_DB): flow/output_delay.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/4_2_cts.odb
	ZSR_FROM=4_2_cts ZSR_TO=4_cts ZSR_CORNER=fast ZSR_ROUTED=0 \
	  laypnr -exit flow/output_delay.tcl > $(LAYOUT_DIR)/4_cts_outputs.log 2>&1

$(LAYOUT_DIR)/5_groute.stamp: flow/global_route.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/4_cts.stamp FORCE
	$(stamp)

$(GLOBAL_ROUTE_DB): $(LAYOUT_DIR)/5_groute.stamp $(CTS_DB)
	laypnr -exit flow/global_route.tcl > $(LAYOUT_DIR)/5_groute.log 2>&1

# The detailed route waits for the global route's timing in every mode, which is read first.
$(LAYOUT_DIR)/6_route.stamp: flow/route.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/5_groute.stamp FORCE
	$(stamp)

$(ROUTE_DB): $(LAYOUT_DIR)/6_route.stamp $(GLOBAL_ROUTE_DB) $(GLOBAL_ROUTE_TIMING)
	laypnr -exit flow/route.tcl > $(LAYOUT_DIR)/6_route.log 2>&1

# Where nothing is left to repair, each ECO step passes the routed layout on as it is.
$(LAYOUT_DIR)/7_eco.stamp: flow/eco.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/6_route.stamp FORCE
	$(stamp)

# The grade first trims the bounded inputs' hold cells to what hold needs on the routed layout.
$(LAYOUT_DIR)/7_0_trim.odb: flow/hold_trim.tcl $(BACKEND_SCRIPTS) $(ROUTE_DB)
	laypnr -exit flow/hold_trim.tcl > $(LAYOUT_DIR)/7_0_trim.log 2>&1

$(LAYOUT_DIR)/7_1_eco.odb: $(LAYOUT_DIR)/7_eco.stamp $(ROUTE_DB) $(ROUTE_TIMING) $(if $(filter 150,$(ZSR_GRADE)),$(LAYOUT_DIR)/7_0_trim.odb)
	laypnr -exit flow/eco.tcl > $(LAYOUT_DIR)/7_1_eco.log 2>&1

# A setup round in each test mode, with that mode's own constraints.
$(LAYOUT_DIR)/7_1_capture.odb: flow/eco_test_mode.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) $(LAYOUT_DIR)/7_1_eco.odb
	ZSR_FROM=7_1_eco ZSR_TO=7_1_capture ZSR_MODE=capture \
	  laypnr -exit flow/eco_test_mode.tcl > $(LAYOUT_DIR)/7_1_capture.log 2>&1

$(LAYOUT_DIR)/7_1_shift.odb: flow/eco_test_mode.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) $(LAYOUT_DIR)/7_1_capture.odb
	ZSR_FROM=7_1_capture ZSR_TO=7_1_shift ZSR_MODE=shift \
	  laypnr -exit flow/eco_test_mode.tcl > $(LAYOUT_DIR)/7_1_shift.log 2>&1

# Then the data pads again on the extracted route, a corner at a time.
$(LAYOUT_DIR)/7_2_eco.odb: flow/output_delay.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/7_1_shift.odb
	ZSR_FROM=7_1_shift ZSR_TO=7_2_eco ZSR_CORNER=slow ZSR_ROUTED=1 \
	  laypnr -exit flow/output_delay.tcl > $(LAYOUT_DIR)/7_2_eco.log 2>&1

$(ECO_DB): flow/output_delay.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/7_2_eco.odb
	ZSR_FROM=7_2_eco ZSR_TO=7_eco ZSR_CORNER=fast ZSR_ROUTED=1 \
	  laypnr -exit flow/output_delay.tcl > $(LAYOUT_DIR)/7_eco.log 2>&1

$(LAYOUT_DIR)/final.stamp: flow/finish.tcl $(BACKEND_SCRIPTS) $(LAYOUT_DIR)/7_eco.stamp FORCE
	$(stamp)

$(FINAL_DB): $(LAYOUT_DIR)/final.stamp $(ECO_DB)
	laypnr -exit flow/finish.tcl > $(LAYOUT_DIR)/final.log 2>&1

# One session for each mode and corner, as sign-off times them
define stage_timing
$(LAYOUT_DIR)/$(1)_timing_%.rpt: flow/report.tcl flow/pad_nets.tcl $(BACKEND_SCRIPTS) $(SDC_FILES) $(2)
	ZSR_STAGE=$(1) ZSR_MODE=$$(word 1,$$(subst _, ,$$*)) ZSR_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  laypnr -exit flow/report.tcl > $$(@:.rpt=.log) 2>&1
endef
$(eval $(call stage_timing,4_cts,$(CTS_DB)))
$(eval $(call stage_timing,5_groute,$(GLOBAL_ROUTE_DB)))
$(eval $(call stage_timing,6_route,$(ROUTE_DB)))
$(eval $(call stage_timing,final,$(FINAL_DB)))

$(LAYOUT_DIR)/final_timing.rpt: $(FINAL_TIMING)
	head -q -n 5 $^ > $@
	cat $(LAYOUT_DIR)/final_clock_*.rpt >> $@
