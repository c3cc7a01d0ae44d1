# Rawlinsa-ZSR: build, checks and sign-off of zsr_chip

.DEFAULT_GOAL := help

include tools/tools.mk
-include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))

SIGNOFF := signoff run signoff/zsr_chip.toml -D build=$(BUILD)
CORES ?= 8
# Given --record, every whole sign-off run of make signoff renews its rows of runs/signoff.csv.
SIGNOFF_RECORD ?=

.PHONY: help check function floorplan-check check-tests signoff final-checks ir-pictures

help:
	@echo "make synth scan place groute picture   layout stages through a global-route trial"
	@echo "make equivalence early                 equivalence of the placed netlist, early sign-off"
	@echo "make check                             the checks that CI runs"
	@echo "make signoff                           the full sign-off run on what the flow has built"
	@echo "make signoff SIGNOFF_RECORD=--record   the same, renewing runs/signoff.csv from each whole run"
	@echo "make handoff handoff-update            hand-off views of the final layout, small ones copied to handoff/"
	@echo "make handoff-readback                  Liberty views against the flat timing, after make signoff"
	@echo "make eco-source eco-synth eco-layout    release 1.2: patched sources, their synthesis, the ECO on the final layout"
	@echo "make eco-final-checks eco-signoff       own checks and sign-off of the ECO's layout"
	@echo "make r13-layout r13-final-checks        release 1.3: the timing ECO on release 1.2's layout, its own checks"
	@echo "make r13-signoff r13-handoff            release 1.3's sign-off on the kit's cell Liberty, its hand-off views"
	@echo "make r13-handoff r13-handoff-update     release 1.3's hand-off views, small ones copied to handoff/release-1.3"
	@echo "make r13-readback r13-readback-test     release 1.3's Liberty views against its flat timing, bounds judged flat"

# The checks of every landing. Each stops make on a failure.
check: function place groute equivalence early floorplan-check check-tests
	@echo "make check: function, layout through global route, equivalence, early sign-off, floorplan and check tests passed"

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function -j $(CORES)

floorplan-check: $(PLACE_DB)
	CHECK_DEF=$(LAYOUT_DIR)/3_place.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(LAYOUT_DIR)/floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(LAYOUT_DIR)/floorplan_check.log

check-tests: $(PLACE_DB) tm2-spacing-test ring-decks-test
	tests/check_tests.sh $(BUILD)

# Every check of the sign-off command on the final layout and GDS, then the project's own checks of
# the targets that the command does not measure. Each stops make on a failure that is not pending.
# The Liberty read-back compares with the sign-off command's timing reports, so it follows that run.
# The ECO of release 1.2 is then built on the final layout and judged in the same way, and release
# 1.3's timing ECO on that. The 150 MHz grade and release 1.5's base are laid out from their sources,
# so they run beside that chain, each with its own share of the cores, and the base's metal ECO
# follows the base. The patched sources that they read are made first, and the releases' final DEFs
# are checked once every lane is done.
signoff: eco-source spare-source metal-source r16-source
	status=0; \
	$(MAKE) -k -j 4 signoff-releases signoff-grade signoff-spare signoff-r16 G150_SOURCE_READY=1 SPARE_SOURCE_READY=1 \
	  METAL_SOURCE_READY=1 R16_SOURCE_READY=1 G150_CORES=3 SPARE_CORES=3 METAL_CORES=3 R16_CORES=3 || status=1; \
	$(MAKE) release-defs-check release-defs-check-test || status=1; \
	exit $$status

.PHONY: signoff-releases signoff-grade signoff-spare signoff-r16

signoff-grade:
	$(MAKE) g150-signoff-all G150_SOURCE_READY=1

# Release 1.7: the base of revision 2, judged at both clocks
signoff-r16:
	$(MAKE) r16-signoff-all R16_SOURCE_READY=1

# Release 1.5: the base with spare cells, then its metal ECO judged at both clocks
signoff-spare:
	status=0; \
	$(MAKE) spare-signoff-all SPARE_SOURCE_READY=1 || status=1; \
	$(MAKE) metal-signoff-all SPARE_SOURCE_READY=1 METAL_SOURCE_READY=1 || status=1; \
	exit $$status

signoff-releases: finish gds
	status=0; \
	$(MAKE) final-checks || status=1; \
	$(SIGNOFF) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/zsr_chip -j $(CORES) || status=1; \
	$(MAKE) handoff-readback || status=1; \
	$(MAKE) eco-signoff-all || status=1; \
	$(MAKE) r13-signoff-all || status=1; \
	exit $$status

final-checks: power-check tm2-spacing ring-decks handoff
	$(MAKE) scan-check SCAN_CHAIN_DB=$(LAYOUT_DIR)/final.odb SCAN_DEF=$(LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(BUILD)/scan_check/final HANDOFF_DIR=$(BUILD)/handoff
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(LAYOUT_DIR)/final_floorplan_check.log

# The maps of both rails in both modes, for the README and the run records
ir-pictures: power-check
	for map in func_VDD func_VSS shift_VDD shift_VSS; do cp $(BUILD)/handoff/ir_$$map.png doc/images/ir_$$map.png; done

# Release 1.2 changes the threshold rule by an ECO. The released sources stay as they are, and the
# patches in eco/ are applied to a copy of them under the build folder.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-function eco-released-bench eco-bench-tests

eco-source: $(ECO_SOURCE)/patched

$(ECO_DIR)/source.stamp: $(ECO_PATCHES) $(RTL_SOURCES) $(sort $(wildcard tb/*.sv)) FORCE
	$(stamp)

$(ECO_SOURCE)/patched: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

# Release 1.5: the base with spare cells takes release 1.2's patched copy with the patches of
# eco/spare, and its metal-only ECO adds those of eco/metal to the base's copy.
SPARE_DIR := $(BUILD)/spare
SPARE_SOURCE := $(SPARE_DIR)/source
SPARE_PATCHES := $(sort $(wildcard eco/spare/*.patch))
METAL_DIR := $(BUILD)/metal
METAL_SOURCE := $(METAL_DIR)/source
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))

# Release 1.7, a new base with release 1.5's function, its power changes, the output register's clear
# at the out_clk phase and revision 2, adds the patches of eco/power to the metal ECO's copy. Its
# equivalence with release 1.5 is proved against the metal ECO's copy with the output register's patch
# alone.
R16_DIR := $(BUILD)/r16
R16_SOURCE := $(R16_DIR)/source
R16_PATCHES := $(sort $(wildcard eco/power/*.patch))
R16_OUTPUT_PATCH := eco/power/sync_output_clear_rtl.patch
R16_REFERENCE_SOURCE := $(R16_DIR)/reference

.PHONY: spare-source metal-source r16-source

spare-source: $(SPARE_SOURCE)/patched
metal-source: $(METAL_SOURCE)/patched
r16-source: $(R16_SOURCE)/patched $(R16_REFERENCE_SOURCE)/patched

ifeq ($(filter 150,$(ZSR_GRADE))$(ZSR_METAL)$(ZSR_R16_COPY),)
$(SPARE_DIR)/source.stamp: $(ECO_DIR)/source.stamp $(SPARE_PATCHES) FORCE
	$(stamp)

$(SPARE_SOURCE)/patched: $(SPARE_DIR)/source.stamp $(ECO_SOURCE)/patched
	rm -rf $(SPARE_SOURCE)
	mkdir -p $(SPARE_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(SPARE_SOURCE)/
	for patch in $(SPARE_PATCHES); do patch -s -p1 -d $(SPARE_SOURCE) < $$patch || exit 1; done
	touch $@

$(METAL_DIR)/source.stamp: $(SPARE_DIR)/source.stamp $(METAL_PATCHES) FORCE
	$(stamp)

$(METAL_SOURCE)/patched: $(METAL_DIR)/source.stamp $(SPARE_SOURCE)/patched
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r $(SPARE_SOURCE)/rtl $(SPARE_SOURCE)/tb $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	touch $@

$(R16_DIR)/source.stamp: $(METAL_DIR)/source.stamp $(R16_PATCHES) FORCE
	$(stamp)

$(R16_SOURCE)/patched: $(R16_DIR)/source.stamp $(METAL_SOURCE)/patched
	rm -rf $(R16_SOURCE)
	mkdir -p $(R16_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(R16_SOURCE)/
	for patch in $(R16_PATCHES); do patch -s -p1 -d $(R16_SOURCE) < $$patch || exit 1; done
	touch $@

$(R16_REFERENCE_SOURCE)/patched: $(R16_DIR)/source.stamp $(METAL_SOURCE)/patched
	rm -rf $(R16_REFERENCE_SOURCE)
	mkdir -p $(R16_REFERENCE_SOURCE)
	cp -r $(METAL_SOURCE)/rtl $(R16_REFERENCE_SOURCE)/
	patch -s -p1 -d $(R16_REFERENCE_SOURCE) < $(R16_OUTPUT_PATCH)
	touch $@
endif

# design and bench of the ECO's configuration, on the patched copy
eco-function: eco-source
	signoff run signoff/zsr_chip_eco.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/eco_bench -j $(CORES)

# The released bench must fail on the ECO's sources or netlist, and at a counter equal to the
# threshold. A watch bound into the bench takes the entries of the first failing frame from the pins
# and passes them only if they are the page's counters at or above the threshold, with the extra
# ones all equal to it. ECO_BENCH_NETLIST runs a netlist in place of the patched sources.
ECO_BENCH_DIR ?= $(ECO_DIR)/released_bench
ECO_BENCH_RUN ?= idle
ECO_BENCH_SOURCES ?= $(addprefix $(ECO_SOURCE)/,$(RTL_SOURCES))
ECO_BENCH_NETLIST ?=
ECO_BENCH_LOG = $(ECO_BENCH_DIR)/$(ECO_BENCH_RUN).log

eco-released-bench: eco-source
	@mkdir -p $(ECO_BENCH_DIR)
	$(RELEASED_BENCH_SIM) $(if $(ECO_BENCH_NETLIST),rtl/zsr_pkg.sv $(ECO_BENCH_NETLIST),$(ECO_BENCH_SOURCES)) \
	  tb/zsr_model_pkg.sv tb/zsr_chip_tb.sv tests/eco/released_bench_watch.sv $(CELL_MODELS) \
	  +test=$(ECO_BENCH_RUN) > $(ECO_BENCH_LOG) 2>&1 || true
	@if grep -q "^BENCH PASS" $(ECO_BENCH_LOG); then echo "the released bench passed"; exit 1; fi
	@grep -m 1 -E "^BENCH FAIL|rror" $(ECO_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -E "^(released bench watch|RELEASED BENCH)" $(ECO_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -q "^RELEASED BENCH EQUAL-THRESHOLD MISMATCH" $(ECO_BENCH_LOG)

eco-bench-tests: eco-source
	tests/eco_bench_tests.sh $(BUILD)

# Release 1.2's bench must fail on the metal ECO's sources or netlist, and only for the revision. A
# watch bound into the bench takes the first failing frame from the pins and passes it only if it
# differs from the frame of revision 0 in word 2 bits [15:12], which must read 1, and in the CRC,
# which must cover the words as sent. METAL_BENCH_NETLIST runs a netlist in place of the sources.
METAL_BENCH_DIR ?= $(METAL_DIR)/released_bench
METAL_BENCH_RUN ?= idle
METAL_BENCH_SOURCES ?= $(addprefix $(METAL_SOURCE)/,$(RTL_SOURCES))
METAL_BENCH_NETLIST ?=
METAL_BENCH_PLUSARGS ?=
METAL_BENCH_LOG = $(METAL_BENCH_DIR)/$(METAL_BENCH_RUN).log

.PHONY: metal-released-bench metal-bench-tests metal-restart-tests

metal-released-bench: metal-source
	@mkdir -p $(METAL_BENCH_DIR)
	$(RELEASED_BENCH_SIM) $(if $(METAL_BENCH_NETLIST),$(METAL_SOURCE)/rtl/zsr_pkg.sv $(METAL_BENCH_NETLIST),$(METAL_BENCH_SOURCES)) \
	  $(ECO_SOURCE)/tb/zsr_model_pkg.sv $(ECO_SOURCE)/tb/zsr_chip_tb.sv tests/metal/released_bench_watch.sv $(CELL_MODELS) \
	  +test=$(METAL_BENCH_RUN) $(METAL_BENCH_PLUSARGS) > $(METAL_BENCH_LOG) 2>&1 || true
	@if grep -q "^BENCH PASS" $(METAL_BENCH_LOG); then echo "release 1.2's bench passed"; exit 1; fi
	@grep -E "^BENCH FAIL" $(METAL_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -E "^(released bench watch|RELEASED BENCH)" $(METAL_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -q "^RELEASED BENCH REVISION MISMATCH" $(METAL_BENCH_LOG)

# The grade's guard must stop a session whose constraints are not at the grade's period.
.PHONY: grade-guard-test
grade-guard-test:
	tests/grade_guard_test.sh $(BUILD)

check-tests: grade-guard-test metal-bench-tests metal-restart-tests
check: metal-released-bench

metal-bench-tests: metal-source
	tests/metal_bench_tests.sh $(BUILD)

# the frame restart runs of the ECO's bench on its sources and on the base's
metal-restart-tests: metal-source
	tests/metal_restart_tests.sh $(BUILD) "$(RELEASED_BENCH_SIM)" "$(CELL_MODELS)"

# Release 1.2's bench must fail on release 1.7's sources or netlist as on the metal ECO's, and only
# for the revision, which must read 2. R16_BENCH_NETLIST runs a netlist in place of the sources.
R16_BENCH_DIR ?= $(R16_DIR)/released_bench
R16_BENCH_RUN ?= idle
R16_BENCH_SOURCES ?= $(addprefix $(R16_SOURCE)/,$(RTL_SOURCES))
R16_BENCH_NETLIST ?=
R16_BENCH_LOG = $(R16_BENCH_DIR)/$(R16_BENCH_RUN).log

.PHONY: r16-released-bench r16-function

r16-released-bench: r16-source
	@mkdir -p $(R16_BENCH_DIR)
	$(RELEASED_BENCH_SIM) $(if $(R16_BENCH_NETLIST),$(R16_SOURCE)/rtl/zsr_pkg.sv $(R16_BENCH_NETLIST),$(R16_BENCH_SOURCES)) \
	  $(ECO_SOURCE)/tb/zsr_model_pkg.sv $(ECO_SOURCE)/tb/zsr_chip_tb.sv tests/metal/released_bench_watch.sv $(CELL_MODELS) \
	  +test=$(R16_BENCH_RUN) +watch_revision=2 > $(R16_BENCH_LOG) 2>&1 || true
	@if grep -q "^BENCH PASS" $(R16_BENCH_LOG); then echo "release 1.2's bench passed"; exit 1; fi
	@grep -E "^BENCH FAIL" $(R16_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -E "^(released bench watch|RELEASED BENCH)" $(R16_BENCH_LOG) | sed 's/^/expected: /' || true
	@grep -q "^RELEASED BENCH REVISION MISMATCH" $(R16_BENCH_LOG)

# design and bench of release 1.7's configuration: release 1.5's bench with revision 2 on the patched copy
r16-function: r16-source
	signoff run signoff/zsr_chip_power.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/r16_bench -j $(CORES)

check: r16-function r16-released-bench

check: eco-function eco-released-bench
check-tests: eco-bench-tests

# The ECO's own checks and its sign-off, on the ECO's final layout. The power runs take their
# activity from the patched bench, and the released bench must fail on the ECO's netlist.
ECO_BENCH_FILES := $(ECO_SOURCE)/rtl/zsr_pkg.sv $(ECO_SOURCE)/tb/zsr_model_pkg.sv $(ECO_SOURCE)/tb/zsr_chip_tb.sv

.PHONY: eco-final-checks eco-signoff-all

eco-final-checks: eco-layout
	$(MAKE) power-check POWER_DEF=$(ECO_LAYOUT_DIR)/final.def POWER_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	  HOLD_DB=$(ECO_LAYOUT_DIR)/final.odb POWER_DIR=$(ECO_DIR)/power POWER_HANDOFF=$(ECO_DIR)/handoff \
	  BENCH_FILES="$(ECO_BENCH_FILES)"
	$(MAKE) scan-check SCAN_CHAIN_DB=$(ECO_LAYOUT_DIR)/final.odb SCAN_DEF=$(ECO_LAYOUT_DIR)/final.def \
	  SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHECK_DIR=$(ECO_DIR)/scan_check HANDOFF_DIR=$(ECO_DIR)/handoff
	$(MAKE) tm2-spacing ring-decks GDS_DIR=$(ECO_DIR)/gds GDS_DEF=$(ECO_LAYOUT_DIR)/final.def
	CHECK_DEF=$(ECO_LAYOUT_DIR)/final.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(ECO_LAYOUT_DIR)/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(ECO_LAYOUT_DIR)/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(ECO_LAYOUT_DIR)/final_floorplan_check.log
	$(MAKE) eco-cones eco-cones-test eco-equivalence
	$(MAKE) eco-released-bench ECO_BENCH_NETLIST=$(ECO_LAYOUT_DIR)/final.v ECO_BENCH_DIR=$(ECO_DIR)/released_bench_netlist

eco-signoff-all: eco-layout
	status=0; \
	$(MAKE) eco-final-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	exit $$status

# Release 1.3's own checks and its sign-off, on its final layout. The power runs take their activity
# from release 1.2's bench, whose function release 1.3 keeps.
R13_DIR := $(BUILD)/r13

.PHONY: r13-function r13-final-checks r13-signoff-all

# design and bench of release 1.3's configuration, which takes release 1.2's patched sources
r13-function: eco-source
	signoff run signoff/zsr_chip_r13.toml -D build=$(BUILD) --only lock,design,bench --out $(BUILD)/signoff/r13_bench -j $(CORES)

check: r13-function

r13-final-checks: r13-layout
	$(MAKE) power-check POWER_DEF=$(R13_DIR)/layout/final.def POWER_NETLIST=$(R13_DIR)/layout/final.v \
	  HOLD_DB=$(R13_DIR)/layout/final.odb POWER_DIR=$(R13_DIR)/power POWER_HANDOFF=$(R13_DIR)/handoff \
	  BENCH_FILES="$(ECO_BENCH_FILES)"
	$(MAKE) scan-check SCAN_CHAIN_DB=$(R13_DIR)/layout/final.odb SCAN_DEF=$(R13_DIR)/layout/final.def \
	  SCAN_NETLIST=$(R13_DIR)/layout/final.v SCAN_CHECK_DIR=$(R13_DIR)/scan_check HANDOFF_DIR=$(R13_DIR)/handoff
	$(MAKE) tm2-spacing ring-decks GDS_DIR=$(R13_DIR)/gds GDS_DEF=$(R13_DIR)/layout/final.def
	CHECK_DEF=$(R13_DIR)/layout/final.def CHECK_CHAINS=1 openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(R13_DIR)/layout/final_floorplan_check.log 2>&1 || (grep -E "^(FAIL|OPEN)" $(R13_DIR)/layout/final_floorplan_check.log; exit 1)
	@grep -E "^(FAIL|OPEN|SKIP)|floorplan check" $(R13_DIR)/layout/final_floorplan_check.log
	python3 scripts/threshold_cones.py check $(R13_DIR)/layout/final.v > $(R13_DIR)/layout/cones.log 2>&1 \
	  || { tail -n 3 $(R13_DIR)/layout/cones.log; exit 1; }
	@tail -n 1 $(R13_DIR)/layout/cones.log
	$(MAKE) r13-equivalence

# The hand-off views come before the sign-off run, which compares them with the committed copies, and
# the read-back after it, which compares the views with its timing.
r13-signoff-all: r13-layout
	status=0; \
	$(MAKE) r13-final-checks || status=1; \
	$(MAKE) r13-handoff || status=1; \
	python3 scripts/pad_net_check.py $(R13_HANDOFF_SPEFS) || status=1; \
	$(MAKE) r13-timing-check r13-timing-check-test || status=1; \
	$(MAKE) r13-signoff || status=1; \
	$(MAKE) r13-readback r13-readback-test r13-scan-tests || status=1; \
	exit $$status

# Every part rebuilds byte for byte from these sources: the final DEFs of release 1.8, which laid out
# releases 1.1 to 1.7's parts again with the mended pad ring, against the checksums of the build of
# commit 7242a7f. The test compares release 1.2's DEF with 1.1's sum.
RELEASE_DEF_SUMS := 32714762fb86914168440a220592b5fc75de5f76c7a418a4c3e4df64958d89f3:$(LAYOUT_DIR)/final.def \
  216c47c37d89861a6586cac2f046ecba7dfaf524f68262689ee3327778567ed6:$(ECO_LAYOUT_DIR)/final.def \
  3e20321bd41aba62b5c0aff8b9e26d85bddd8b49e7ca5dad2cce2063887b032d:$(R13_LAYOUT_DIR)/final.def \
  66ccf0a055ba9366d45419f95040c0d73a2d9d054145df44b51424f68992d500:$(BUILD)/g150/layout/final.def \
  c9206770daef3cd5dfb2df09faa0594aa645d2df141d0e47274d3ca0cb70c755:$(BUILD)/spare/layout/final.def \
  d59184471073ebfaa4492d0621c089e5c7812a78ff4e36389dee60d2669bf9da:$(BUILD)/metal/layout/final.def \
  d2551d612a8d3a9cf4bcada5e328b8a7b2d29293cb8166183bdaa07f01356172:$(BUILD)/r16/layout/final.def
release_sums = $(foreach pair,$(1),$(word 1,$(subst :, ,$(pair)))  $(word 2,$(subst :, ,$(pair)))\n)

.PHONY: release-defs-check release-defs-check-test

release-defs-check: $(LAYOUT_DIR)/final.def $(ECO_DEF) $(R13_DEF) $(BUILD)/g150/layout/final.def \
  $(BUILD)/spare/layout/final.def $(BUILD)/metal/layout/final.def $(BUILD)/r16/layout/final.def
	@printf '$(call release_sums,$(RELEASE_DEF_SUMS))' | sed 's/^ //' | sha256sum -c

release-defs-check-test: $(ECO_DEF)
	@if printf '%s  %s\n' $(word 1,$(subst :, ,$(word 1,$(RELEASE_DEF_SUMS)))) $(ECO_DEF) | sha256sum -c > /dev/null 2>&1; then \
	  echo "release DEF check: passed a DEF under another release's sum"; exit 1; fi
	@echo "release DEF check: fails on release 1.2's DEF under release 1.1's sum"
