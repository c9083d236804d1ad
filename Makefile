# dmu build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT_ROOT := $(abspath .)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_HOME PDK_ROOT PLATFORM_DIR SRAM_DIR PROJECT_ROOT

include tools/flow.mk

# Grade
# LANES=12 (the default) builds release 1.0 in build/; LANES=16 builds the full-rate grade dmu16 in build/dmu16.
LANES ?= 12
ifeq ($(LANES),12)
GRADE := dmu
DESIGN_FILE := design.json
BUILD ?= build
else ifeq ($(LANES),16)
GRADE := dmu16
DESIGN_FILE := designs/dmu16.json
BUILD ?= build/dmu16
else
$(error LANES must be 12 or 16, the two grades)
endif

# Changes on the released layouts
# CHANGE=score_min builds release 1.2 in build/dmu16_score_min: the RTL and testbench patched from eco/score_min,
# synthesized, and put into release 1.1's routed database by flow/score_min.tcl. Release 1.1 stays in build/dmu16.
# CHANGE=spares builds release 1.3 in build/dmu16_spares: a field of spare cells added by flow/spares.tcl to release
# 1.2's routed database, which it builds first in build/dmu16_score_min. The spares change no function, so release
# 1.3's RTL, testbench and synthesized netlist are release 1.2's.
# CHANGE=regfix builds release 1.4 of either grade: the register port patched from eco/regfix on release 1.2's
# patched copy at 16 lanes or on the frozen RTL at 12, synthesized, and put by flow/regfix.tcl into release 1.3's
# routed database in build/dmu16_regfix or release 1.0's in build/dmu_regfix.
CHANGE ?=
GRADE_CELL := $(GRADE)
CHANGE_RELEASE_score_min := 1.2
CHANGE_RELEASE_spares := 1.3
CHANGE_RELEASE_regfix := 1.4
CHANGE_LANES_score_min := 16
CHANGE_LANES_spares := 16
CHANGE_LANES_regfix := 12 16
CHANGE_ON_spares_16 := score_min
CHANGE_ON_regfix_16 := spares
# The patched copy that a change's own patch applies to, where it is not the frozen RTL
SOURCE_CHANGE_spares := score_min
ifneq ($(CHANGE),)
ifeq ($(CHANGE_RELEASE_$(CHANGE)),)
$(error no change named $(CHANGE): score_min, spares or regfix)
endif
ifeq ($(filter $(LANES),$(CHANGE_LANES_$(CHANGE))),)
$(error CHANGE=$(CHANGE) applies to LANES=$(CHANGE_LANES_$(CHANGE)))
endif
ifeq ($(origin BUILD),command line)
$(error a change builds in build/$(GRADE)_$(CHANGE) on its release: give no BUILD)
endif
# Release 1.0 or 1.1, whose abstract and supply wiring every change keeps
# The folder is named here and not taken from BUILD, which a calling make or script may pass down in the environment.
GRADE_BUILD := $(if $(filter 16,$(LANES)),build/dmu16,build)
CHANGE_RELEASE := $(CHANGE_RELEASE_$(CHANGE))
BASE_CHANGE := $(CHANGE_ON_$(CHANGE)_$(LANES))
GRADE := $(GRADE)_$(CHANGE)
BUILD := build/$(GRADE)
RELEASE_BUILD := $(if $(BASE_CHANGE),build/$(GRADE_CELL)_$(BASE_CHANGE),$(GRADE_BUILD))
# A change without a patch of its own keeps its release's RTL, testbench and netlist
LAYOUT_ONLY := $(if $(wildcard eco/$(CHANGE)/rtl.patch),,yes)
ifneq ($(LAYOUT_ONLY),)
DESIGN_FILE := eco/$(BASE_CHANGE)/design.json
CHANGE_SRC := $(RELEASE_BUILD)/src
else
DESIGN_FILE := $(firstword $(wildcard eco/$(CHANGE)/$(GRADE).json) eco/$(CHANGE)/design.json)
CHANGE_SRC := $(BUILD)/src
SOURCE_CHANGE := $(SOURCE_CHANGE_$(BASE_CHANGE))
SOURCE_DIR := $(if $(SOURCE_CHANGE),build/$(GRADE_CELL)_$(SOURCE_CHANGE)/src,.)
endif
# A 16-lane change on release 1.3 keeps its spare field, whose lists stay beside release 1.3's DEF
SPARE_FIELD := $(if $(filter spares,$(CHANGE) $(BASE_CHANGE)),yes)
SPARE_LISTS_DIR := $(if $(filter spares,$(CHANGE)),$(BUILD),$(RELEASE_BUILD))/layout
endif
SIGNOFF_CONFIG := signoff/$(GRADE).toml
export LANES GRADE DESIGN_FILE
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FUNC := constraints/dmu_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
LATE_SCRIPTS := flow/cut_resistance.tcl flow/post_cts.tcl flow/clock_report.tcl flow/route.tcl flow/eco.tcl flow/report_final.tcl flow/power_sources.tcl flow/gds_vias.py \
    flow/layout_image.tcl flow/corridor_nets.tcl $(wildcard flow/views*.tcl) flow/score_min.tcl flow/spares.tcl flow/spares_trial.tcl flow/regfix.tcl
FLOW_SCRIPTS := flow/config.mk $(filter-out $(LATE_SCRIPTS),$(wildcard flow/*.tcl)) $(wildcard tools/hooks/*.tcl) tools/flow.mk

SYNTH_DIR := $(if $(LAYOUT_ONLY),$(RELEASE_BUILD),$(BUILD))/synth
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/dmu/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/dmu/base
STAMPS := $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SYNTH_DIR)/dmu.v SDC_FILE=$(PROJECT_ROOT)/$(SDC_FUNC)

.PHONY: all synth floorplan place groute cts route final check-final signoff-early signoff bench check check-floorplan check-floorplan-fault \
    floorplan-12 equiv clean FORCE
all: groute

# Record a hash of a stage's inputs
# The file is rewritten only when the content changes, so dates alone never start a stage.
define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@echo "LANES=$(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/synth.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/flow.mk FORCE
	$(content_stamp)
$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/dmu.v $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	$(content_stamp)
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(content_stamp)
$(STAMPS)/groute.sha: $(STAMPS)/place.sha $(BUILD)/layout/placed.def FORCE
	$(content_stamp)
$(STAMPS)/cts.sha: $(STAMPS)/place.sha $(BUILD)/layout/placed.def flow/post_cts.tcl flow/clock_report.tcl FORCE
	$(content_stamp)
$(STAMPS)/route.sha: $(STAMPS)/cts.sha $(FLOW_RESULTS)/4_cts.odb flow/route.tcl FORCE
	$(content_stamp)
ifeq ($(CHANGE),)
$(STAMPS)/eco.sha: $(STAMPS)/route.sha $(BUILD)/layout/route.odb flow/eco.tcl flow/cut_resistance.tcl flow/spef_scale.py FORCE
	$(content_stamp)
else ifneq ($(LAYOUT_ONLY),)
$(STAMPS)/eco.sha: $(RELEASE_BUILD)/layout/final.def flow/$(CHANGE).tcl flow/fastroute.tcl FORCE
	$(content_stamp)
else ifeq ($(CHANGE),score_min)
$(STAMPS)/eco.sha: $(SYNTH_DIR)/dmu.v $(RELEASE_BUILD)/synth/dmu.v $(RELEASE_BUILD)/layout/final.def flow/$(CHANGE).tcl \
    flow/change_cones.py flow/cut_resistance.tcl flow/spef_scale.py flow/fastroute.tcl FORCE
	$(content_stamp)
else
$(STAMPS)/eco.sha: $(SYNTH_DIR)/dmu.v $(RELEASE_BUILD)/layout/final.def flow/$(CHANGE).tcl flow/cut_resistance.tcl \
    flow/spef_scale.py flow/fastroute.tcl FORCE
	$(content_stamp)
endif
$(STAMPS)/final.sha: $(STAMPS)/eco.sha $(BUILD)/layout/final.def flow/report_final.tcl flow/cut_resistance.tcl flow/gds_vias.py flow/power_sources.tcl FORCE
	$(content_stamp)

# The patched copy of the RTL and testbench
# rtl/ and tb/, or the patched copy of the change named in SOURCE_CHANGE, are copied into the change's build folder
# and the change's patches applied there; the frozen files are never edited.
ifneq ($(LAYOUT_ONLY),)
.PHONY: change-src
change-src: $(CHANGE_SRC)/applied
$(CHANGE_SRC)/applied: FORCE
	$(MAKE) --no-print-directory LANES=$(LANES) CHANGE=$(BASE_CHANGE) change-src
$(filter $(CHANGE_SRC)/%,$(RTL_FILES)): $(CHANGE_SRC)/applied ;
else ifneq ($(CHANGE),)
.PHONY: change-src
change-src: $(CHANGE_SRC)/applied
ifneq ($(SOURCE_CHANGE),)
$(SOURCE_DIR)/applied: FORCE
	$(MAKE) --no-print-directory LANES=$(LANES) CHANGE=$(SOURCE_CHANGE) change-src
endif
$(STAMPS)/src.sha: $(wildcard rtl/*.sv tb/*.sv tb/models/*.v) $(wildcard eco/$(SOURCE_CHANGE)/*.patch eco/$(CHANGE)/*.patch) \
    $(if $(SOURCE_CHANGE),$(SOURCE_DIR)/applied) FORCE
	$(content_stamp)
$(CHANGE_SRC)/applied: $(STAMPS)/src.sha
	rm -rf $(CHANGE_SRC) && mkdir -p $(CHANGE_SRC)
	cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(CHANGE_SRC)/
	for patch in eco/$(CHANGE)/*.patch; do patch -p1 --no-backup-if-mismatch -d $(CHANGE_SRC) < $$patch || exit 1; done
	touch $@
$(filter $(CHANGE_SRC)/%,$(RTL_FILES)): $(CHANGE_SRC)/applied ;
endif

# Synthesis
# A layout change takes its release's netlist, which that release's build makes.
synth: $(SYNTH_DIR)/dmu.v
ifneq ($(LAYOUT_ONLY),)
$(SYNTH_DIR)/dmu.v: release-final ;
else
$(SYNTH_DIR)/dmu.v: $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(RTL_FILES)) RTL files, LANES=$(LANES)"
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" LANES=$(LANES) \
	    SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|^synthesis:" $(SYNTH_DIR)/synth.log
endif

# Floorplan, grid and scan swap
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/dmu/base
	cp $(SYNTH_DIR)/dmu.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Global placement, scan stitch, repair and detailed placement
place: $(BUILD)/layout/placed.def
$(BUILD)/layout/placed.def: $(STAMPS)/place.sha
	$(ORFS) do-place do-3_6_place_repair_timing
	@mkdir -p $(BUILD)/layout
	for mode in bist shift capture func; do \
	    MODE=$$mode RESULTS=$(FLOW_RESULTS) OUT=$(BUILD)/layout $(LAYOUT_CMD) flow/report_place.tcl > $(BUILD)/layout/report_place_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/layout/report_place_$$mode.log; exit 1; }; \
	    grep -h "^place:\|Design area" $(BUILD)/layout/report_place_$$mode.log; \
	done

# Global route, corridor counts and picture
groute: $(BUILD)/layout/groute.odb
$(BUILD)/layout/groute.odb: $(STAMPS)/groute.sha
	RESULTS=$(FLOW_RESULTS) OUT=$(BUILD)/layout $(LAYOUT_CMD) flow/global_route.tcl > $(BUILD)/layout/groute.log 2>&1 \
	    || (tail -20 $(BUILD)/layout/groute.log; exit 1)
	@grep -h "GRT-9010\|GRT-9011\|GRT-0018\|groute:" $(BUILD)/layout/groute.log
	DEF_FILE=$(BUILD)/layout/placed.def $(LAYOUT_CMD) flow/corridor_nets.tcl 2>&1 | grep "^corridor" | tee $(BUILD)/layout/corridors.txt
	DEF_FILE=$(BUILD)/layout/placed.def IMAGE_FILE=$(BUILD)/layout/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/layout/image.log 2>&1

# Clock tree, timing repair on the tree and clock report
# The tree step reads 3_place.odb, so the placement after timing repair is copied there first.
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts > $(BUILD)/layout/cts.log 2>&1 || (tail -20 $(BUILD)/layout/cts.log; exit 1)
	@grep -h "CTS-0010\|RSZ-0032" $(FLOW_WORK)/logs/ihp-sg13g2/dmu/base/4_1_cts.log
	for corner in slow fast; do \
	    ODB_FILE=$@ CORNER=$$corner MODE=func $(LAYOUT_CMD) flow/clock_report.tcl 2>&1 | grep "^clock:"; \
	done | tee $(BUILD)/layout/clock_cts.txt | grep "skew\|port registers from\|scan_en"

# Global route, repair, antennas, fill and detailed route
route: $(BUILD)/layout/route.odb
$(BUILD)/layout/route.odb: $(STAMPS)/route.sha
	RESULTS=$(FLOW_RESULTS) OUT=$(BUILD)/layout $(LAYOUT_CMD) flow/route.tcl > $(BUILD)/layout/route.log 2>&1 \
	    || (tail -20 $(BUILD)/layout/route.log; exit 1)
	@grep -h "^route:\|GRT-0018\|DRT-0199\|violations" $(BUILD)/layout/route.log | tail -12

# Timing and electrical repair on the routed database, where extraction still finds a miss
.PHONY: eco
ifeq ($(CHANGE),)
eco: $(BUILD)/layout/final.def
$(BUILD)/layout/final.def: $(STAMPS)/eco.sha
	OUT=$(BUILD)/layout $(LAYOUT_CMD) flow/eco.tcl > $(BUILD)/layout/eco.log 2>&1 || (tail -20 $(BUILD)/layout/eco.log; exit 1)
	@grep -h "^eco:\|DRT-0199" $(BUILD)/layout/eco.log | tail -8
else
eco:
	$(error the release's repair stage does not run on a change: make LANES=$(LANES) CHANGE=$(CHANGE) change)

# The start release's routed database, built by its own unchanged stages
.PHONY: release-final
release-final:
	$(MAKE) --no-print-directory LANES=$(LANES) $(if $(BASE_CHANGE),CHANGE=$(BASE_CHANGE),CHANGE= BUILD=$(RELEASE_BUILD)) final
$(RELEASE_BUILD)/layout/final.def $(RELEASE_BUILD)/layout/final.odb: release-final ;
ifeq ($(BASE_CHANGE),)
$(RELEASE_BUILD)/synth/dmu.v: release-final ;
endif

.PHONY: change
change: $(BUILD)/layout/final.def
ifneq ($(LAYOUT_ONLY),)
# The spare field on release 1.2's routed database: clusters placed in free sites, inputs tied, tie nets routed,
# fill put back, spares and ties marked dont_touch
$(BUILD)/layout/final.def: $(STAMPS)/eco.sha
	@mkdir -p $(BUILD)/layout
	OUT=$(BUILD)/layout START_ODB=$(RELEASE_BUILD)/layout/final.odb $(LAYOUT_CMD) flow/$(CHANGE).tcl \
	    > $(BUILD)/layout/change.log 2>&1 || (tail -20 $(BUILD)/layout/change.log; exit 1)
	@grep -h "^spares:\|DPL-9537\|DRT-0199" $(BUILD)/layout/change.log | grep -v " band " | tail -16
else ifeq ($(CHANGE),regfix)
# The register port's reset change on the release's routed database: three gates, three reset pins moved, the
# acknowledge register renamed, the changed nets rerouted and the layout timed
$(BUILD)/layout/final.def: $(STAMPS)/eco.sha
	@mkdir -p $(BUILD)/layout
	OUT=$(BUILD)/layout START_ODB=$(RELEASE_BUILD)/layout/final.odb $(LAYOUT_CMD) flow/$(CHANGE).tcl \
	    > $(BUILD)/layout/change.log 2>&1 || (tail -20 $(BUILD)/layout/change.log; exit 1)
	@grep -h "^regfix:\|DRT-0199" $(BUILD)/layout/change.log | grep -v "nets changed" | tail -24
else
# The change on release 1.1's routed database: the changed registers' cones copied in, scan, placement, routing,
# its own repair round and fill
$(BUILD)/layout/final.def: $(STAMPS)/eco.sha
	@mkdir -p $(BUILD)/layout
	python3 flow/change_cones.py $(RELEASE_BUILD)/synth/dmu.v $(SYNTH_DIR)/dmu.v $(RELEASE_BUILD)/layout/final.def \
	    $(BUILD)/layout/cones.tcl $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	    $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef | tee $(BUILD)/layout/cones.log | grep -v "^cones: new\|^cones: changed"
	OUT=$(BUILD)/layout START_ODB=$(RELEASE_BUILD)/layout/final.odb CONES=$(BUILD)/layout/cones.tcl $(LAYOUT_CMD) flow/$(CHANGE).tcl \
	    > $(BUILD)/layout/change.log 2>&1 || (tail -20 $(BUILD)/layout/change.log; exit 1)
	@grep -h "^change:" $(BUILD)/layout/change.log | grep -v " joins \| goes into \|repair added\|repair resized" | tail -24
endif
endif

# GDS, extracted timing, clock report and picture of the routed layout
final: $(BUILD)/layout/final.gds
$(BUILD)/layout/final.gds: $(STAMPS)/final.sha
	@mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/dmu/base
	cp $(BUILD)/layout/final.def $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds > $(BUILD)/layout/gds.log 2>&1 || (tail -20 $(BUILD)/layout/gds.log; exit 1)
	klayout -b -r flow/gds_vias.py -rd gds=$(FLOW_RESULTS)/6_final.gds | tee $(BUILD)/layout/gds_vias.txt
	for mode in func bist shift capture; do \
	    MODE=$$mode ODB_FILE=$(BUILD)/layout/final.odb OUT=$(BUILD)/layout $(LAYOUT_CMD) flow/report_final.tcl > $(BUILD)/layout/report_final_$$mode.log 2>&1 \
	        || { tail -20 $(BUILD)/layout/report_final_$$mode.log; exit 1; }; \
	    grep -h "^final:" $(BUILD)/layout/report_final_$$mode.log; \
	done
	for corner in slow fast; do \
	    ODB_FILE=$(BUILD)/layout/final.odb SPEF_FILE=$(BUILD)/layout/final.spef CORNER=$$corner MODE=func \
	        $(LAYOUT_CMD) flow/clock_report.tcl 2>&1 | grep "^clock:"; \
	done | tee $(BUILD)/layout/clock_final.txt | grep "skew\|port registers from"
	ODB_FILE=$(BUILD)/layout/final.odb $(LAYOUT_CMD) flow/power_sources.tcl 2>&1 | grep "^power:\|^sources" > $(BUILD)/layout/power_sources.txt
	DEF_FILE=$(BUILD)/layout/final.def IMAGE_FILE=$(BUILD)/layout/routed.png IMAGE_RESOLUTION=5.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/layout_image.tcl > $(BUILD)/layout/image_routed.log 2>&1
	cp $(FLOW_RESULTS)/6_final.gds $@

# Floorplan at the 12-lane outline
FLOW12_RESULTS := $(BUILD)/flow12/results/ihp-sg13g2/dmu/base
ORFS12 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
    WORK_HOME=$(BUILD)/flow12 SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(SYNTH_DIR)/dmu.v SDC_FILE=$(PROJECT_ROOT)/$(SDC_FUNC) \
    CORE_UTILIZATION= DIE_AREA="0 0 2149.24 1660.24" CORE_AREA="15.12 15.12 2134.12 1645.12"
floorplan-12: $(SYNTH_DIR)/dmu.v
	@rm -rf $(BUILD)/flow12 && mkdir -p $(FLOW12_RESULTS)
	cp $(SYNTH_DIR)/dmu.v $(FLOW12_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(FLOW12_RESULTS)/1_2_yosys.sdc
	$(ORFS12) do-1_synth do-floorplan do-place > $(BUILD)/floorplan12.log 2>&1 || (tail -20 $(BUILD)/floorplan12.log; exit 1)
	@grep -h "^floorplan:\|^scan: chain 0" $(BUILD)/floorplan12.log
	ODB_FILE=$(FLOW12_RESULTS)/3_5_place_dp.odb $(LAYOUT_CMD) scripts/check_macros.tcl 2>&1 | grep "^check_macros\|^PASS\|^FAIL"

# Checks on the placed design
check: check-floorplan signoff-early
check-floorplan: $(BUILD)/layout/placed.def
	DEF_FILE=$(BUILD)/layout/placed.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl 2>&1 | grep -v "^read \|^generated-by\|ORD-0030"

# The same targets held to the routed layout: utilization, keep-out, pins, chains and layers
check-final: $(BUILD)/layout/final.gds
	DEF_FILE=$(BUILD)/layout/final.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl 2>&1 | grep -v "^read \|^generated-by\|ORD-0030"

# Show the floorplan check failing on a moved pin, a small keep-out, swapped scan outputs and an inverted scan-out gate
# The chain fault runs on the routed layout when there is one, so that the port buffers are traced too.
CHAIN_FAULT_DEF = $(if $(wildcard $(BUILD)/layout/final.def),$(BUILD)/layout/final.def,$(BUILD)/layout/placed.def)
check-floorplan-fault: $(BUILD)/layout/placed.def
	DEF_FILE=$(BUILD)/layout/placed.def FAULT_DEF=$(BUILD)/layout/moved_pin.def $(LAYOUT_CMD) tests/moved_pin.tcl
	tests/expect_fault.sh $(BUILD)/layout/moved_pin.log "^FAIL pins lie on their edges" \
	    env DEF_FILE=$(BUILD)/layout/moved_pin.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl
	DEF_FILE=$(BUILD)/layout/placed.def FAULT_DEF=$(BUILD)/layout/small_keepout.def $(LAYOUT_CMD) tests/small_keepout.tcl
	tests/expect_fault.sh $(BUILD)/layout/small_keepout.log "^FAIL the keep-out is drawn .*(short: placement 340.000 um" \
	    env DEF_FILE=$(BUILD)/layout/small_keepout.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl
	DEF_FILE=$(CHAIN_FAULT_DEF) FAULT_DEF=$(BUILD)/layout/swapped_chain.def $(LAYOUT_CMD) tests/swapped_chain.tcl
	tests/expect_fault.sh $(BUILD)/layout/swapped_chain.log "^FAIL eight chains .*chain 0 ends at the wrong port" \
	    env DEF_FILE=$(BUILD)/layout/swapped_chain.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl
	DEF_FILE=$(CHAIN_FAULT_DEF) FAULT_DEF=$(BUILD)/layout/inverted_gate.def $(LAYOUT_CMD) tests/inverted_gate.tcl
	tests/expect_fault.sh $(BUILD)/layout/inverted_gate.log "^FAIL eight chains .*chain 0 is gated by inverted scan_mode" \
	    env DEF_FILE=$(BUILD)/layout/inverted_gate.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl

# Show the scan checks failing on the routed layout and netlist: the floorplan check on a swapped chain and an inverted
# scan-out gate, and the shift simulation on a moved chain input and on a count that takes in the spare flops
.PHONY: check-scan-faults
SCAN_FAULTS := $(BUILD)/faults/scan
check-scan-faults: $(BUILD)/layout/final.gds
	@rm -rf $(SCAN_FAULTS) && mkdir -p $(SCAN_FAULTS)
	DEF_FILE=$(BUILD)/layout/final.def FAULT_DEF=$(SCAN_FAULTS)/swapped_chain.def $(LAYOUT_CMD) tests/swapped_chain.tcl
	tests/expect_fault.sh $(SCAN_FAULTS)/swapped_chain.log "^FAIL eight chains .*chain 0 ends at the wrong port" \
	    env DEF_FILE=$(SCAN_FAULTS)/swapped_chain.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl
	DEF_FILE=$(BUILD)/layout/final.def FAULT_DEF=$(SCAN_FAULTS)/inverted_gate.def $(LAYOUT_CMD) tests/inverted_gate.tcl
	tests/expect_fault.sh $(SCAN_FAULTS)/inverted_gate.log "^FAIL eight chains .*chain 0 is gated by inverted scan_mode" \
	    env DEF_FILE=$(SCAN_FAULTS)/inverted_gate.def FLOW_CONFIG=flow/config.mk $(LAYOUT_CMD) scripts/check_floorplan.tcl
	python3 tests/moved_chain_input.py $(BUILD)/layout/final.v $(SCAN_FAULTS)/moved_chain_input.v
	tests/expect_fault.sh $(SCAN_FAULTS)/moved_chain_input.log "^scan: [0-9]* passed, [1-9][0-9]* failed" \
	    $(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(SCAN_FAULTS)/moved_chain_input.v SIM_OUT=$(SCAN_FAULTS)/moved_chain_input
	$(if $(SPARE_FIELD),tests/expect_fault.sh $(SCAN_FAULTS)/spare_flops_counted.log "ERROR: .*scan: chains hold [0-9]* flops of [0-9]*" \
	    $(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(BUILD)/layout/final.v SIM_OUT=$(SCAN_FAULTS)/spare_flops_counted \
	    SCAN_FLOPS='$$$$(grep -c "^ *sg13g2_sdf" $(BUILD)/layout/final.v)')
	rm -f $(SCAN_FAULTS)/*.def $(SCAN_FAULTS)/*.v

# The 16-lane description is the 12-lane one with the lane define, release 1.2's is the 16-lane one on its patched
# copy, release 1.4's are their start's on their own copies, and each check fails on a description that differs
.PHONY: check-designs
check-designs:
	@mkdir -p $(BUILD)/designs
	python3 tests/design_grades.py design.json designs/dmu16.json
	python3 tests/design_fault.py designs/dmu16.json $(BUILD)/designs/dmu16_no_tb.json
	tests/expect_fault.sh $(BUILD)/designs/design_grades.log "^FAIL design grades: .* differs from design.json in 1 places" \
	    python3 tests/design_grades.py design.json $(BUILD)/designs/dmu16_no_tb.json
	python3 tests/design_change.py designs/dmu16.json eco/score_min/design.json build/dmu16_score_min/src score_min
	tests/expect_fault.sh $(BUILD)/designs/design_change.log "^FAIL design change: designs/dmu16.json differs from designs/dmu16.json" \
	    python3 tests/design_change.py designs/dmu16.json designs/dmu16.json build/dmu16_score_min/src score_min
	python3 tests/design_copy.py design.json eco/regfix/dmu_regfix.json . build/dmu_regfix/src
	python3 tests/design_copy.py eco/score_min/design.json eco/regfix/dmu16_regfix.json build/dmu16_score_min/src build/dmu16_regfix/src
	tests/expect_fault.sh $(BUILD)/designs/design_copy.log "^FAIL design copy: eco/regfix/dmu16_regfix.json differs from design.json in 2 places" \
	    python3 tests/design_copy.py design.json eco/regfix/dmu16_regfix.json . build/dmu16_regfix/src

# Show the placement checks failing on broken constraints, macros and supplies
.PHONY: check-flow-faults ci
FAULTS := $(BUILD)/faults
PLACE_FAULT = env MODE=func RESULTS=$(FLOW_RESULTS) $(LAYOUT_CMD) flow/report_place.tcl
check-flow-faults: $(BUILD)/layout/placed.def
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)/misspelt_port $(FAULTS)/no_input_delay $(FAULTS)/stacked_macro $(FAULTS)/open_supply
	tests/misspelt_port.sh $(FAULTS)/misspelt_port
	tests/expect_fault.sh $(FAULTS)/misspelt_port.log "FAIL func: constraints: .*stk_redy" \
	    env MODE_SDC=$(FAULTS)/misspelt_port/dmu_func.sdc OUT=$(FAULTS)/misspelt_port $(PLACE_FAULT)
	tests/no_input_delay.sh $(FAULTS)/no_input_delay
	tests/expect_fault.sh $(FAULTS)/no_input_delay.log "FAIL func: 1 input ports missing set_input_delay: dep_ready" \
	    env MODE_SDC=$(FAULTS)/no_input_delay/dmu_func.sdc OUT=$(FAULTS)/no_input_delay $(PLACE_FAULT)
	ODB_FILE=$(FLOW_RESULTS)/3_6_place_repair_timing.odb FAULT_ODB=$(FAULTS)/stacked_macro.odb $(LAYOUT_CMD) tests/stacked_macro.tcl
	tests/expect_fault.sh $(FAULTS)/stacked_macro.log "FAIL func: macro u_code_l[01].u_macro overlaps u_code_l[01].u_macro" \
	    env PLACED_ODB=$(FAULTS)/stacked_macro.odb OUT=$(FAULTS)/stacked_macro $(PLACE_FAULT)
	ODB_FILE=$(FLOW_RESULTS)/3_6_place_repair_timing.odb FAULT_ODB=$(FAULTS)/open_supply.odb $(LAYOUT_CMD) tests/open_supply.tcl
	tests/expect_fault.sh $(FAULTS)/open_supply.log "FAIL func: 1 supply pins off VDD and VSS" \
	    env PLACED_ODB=$(FAULTS)/open_supply.odb OUT=$(FAULTS)/open_supply $(PLACE_FAULT)

# Sign-off
signoff-early: $(BUILD)/layout/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/placed.def --out $(BUILD)/signoff/early

# SIGNOFF_FLAGS takes --record or --release for the run that is recorded or released.
SIGNOFF_FLAGS ?=
signoff: final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory own-checks

# Targets that the sign-off command does not measure, on the routed layout
.PHONY: own-checks
own-checks: final
	$(MAKE) --no-print-directory check-final
	$(MAKE) --no-print-directory check-gds
	$(MAKE) --no-print-directory sim-reset-x-netlist NETLIST=$(BUILD)/layout/final.v
	$(MAKE) --no-print-directory sim-scan SCAN_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) --no-print-directory -j2 power-ratio power-ir
	scripts/check_skew.sh $(BUILD)/layout/clock_final.txt 0.6
	$(if $(CHANGE),$(MAKE) --no-print-directory check-supply-wiring)
	$(if $(SPARE_FIELD),$(MAKE) --no-print-directory check-spares)
	$(if $(SPARE_FIELD),$(MAKE) --no-print-directory check-scan-faults)
	$(if $(filter regfix,$(CHANGE)),$(MAKE) --no-print-directory check-reg-reset)
	sed 's/^clock: clk slow skew [0-9.]*/clock: clk slow skew 0.650/' $(BUILD)/layout/clock_final.txt > $(BUILD)/layout/clock_skewed.txt
	tests/expect_fault.sh $(BUILD)/layout/clock_skewed.log "^FAIL skew: clk slow skew 0.650 ns above 0.6 ns" \
	    scripts/check_skew.sh $(BUILD)/layout/clock_skewed.txt 0.6

# The hand-off views' GDS checks on the routed layout, and the keep-out check failing on one shape in the square
.PHONY: check-gds
check-gds: final
	python3 tests/views_gds.py $(BUILD)/layout/final.gds $(BUILD)/layout/final.def dmu 2>&1 | tee $(BUILD)/layout/gds_check.txt; \
	    test $${PIPESTATUS[0]} -eq 0
	python3 tests/keepout_shape.py $(BUILD)/layout/final.gds $(BUILD)/layout/keepout_shape.gds
	tests/expect_fault.sh $(BUILD)/layout/keepout_shape.log "^FAIL keepout_shape.gds: keep-out .* free of shapes (found on 10/0)" \
	    python3 tests/views_gds.py $(BUILD)/layout/keepout_shape.gds $(BUILD)/layout/final.def dmu
	rm -f $(BUILD)/layout/keepout_shape.gds

# Supply wiring of the changed layout against the release, and the check failing on a removed VDD strap
.PHONY: check-supply-wiring
ifneq ($(CHANGE),)
check-supply-wiring: $(BUILD)/layout/final.def
	python3 scripts/check_supply_wiring.py $(GRADE_BUILD)/layout/final.def $(BUILD)/layout/final.def
	python3 tests/removed_strap.py $(BUILD)/layout/final.def $(BUILD)/layout/removed_strap.def
	tests/expect_fault.sh $(BUILD)/layout/removed_strap.log "^FAIL supply wiring: VDD: 1 shapes missing, 0 added, 0 vias missing, 0 added" \
	    python3 scripts/check_supply_wiring.py $(GRADE_BUILD)/layout/final.def $(BUILD)/layout/removed_strap.def
	rm -f $(BUILD)/layout/removed_strap.def
else
check-supply-wiring:
	$(error check-supply-wiring compares a change with its release: give CHANGE=name)
endif

# The spare field's own check
include scripts/spares.mk

# The register port's reset test on the change's copy, and the same test failing on the frozen port
.PHONY: check-reg-reset
ifeq ($(CHANGE),regfix)
check-reg-reset:
	$(MAKE) --no-print-directory sim-reg-reset
	@mkdir -p $(SIM_OUT)/frozen
	tests/expect_fault.sh $(SIM_OUT)/frozen/reg_reset_frozen.log "^reg_reset: .*launch [1-9][0-9]*, core access" \
	    $(MAKE) --no-print-directory sim-reg-reset SIM_OUT=$(SIM_OUT)/frozen \
	    REG_PORT_RTL="rtl/dmu_sync.sv rtl/dmu_reset_sync.sv rtl/dmu_clock_mux.sv rtl/dmu_reg_port.sv"
else
check-reg-reset:
	$(error check-reg-reset tests the register port of release 1.4: give CHANGE=regfix)
endif

# Run the testbench through the runs of design.json
bench: $(if $(CHANGE),$(CHANGE_SRC)/applied)
	@mkdir -p $(BUILD)/bench
	SIM_EXE=$(SIM_EXE) python3 tools/run_bench.py $(BUILD)/bench

# Equivalence of the synthesized netlist against the RTL
include tools/equiv.mk

# Own simulations: reset from unknown state, scan shift
include tools/sim.mk
include tests/sim/sim.mk

# Standard-cell power of the workload and the virus, and the virus drop maps
include scripts/power/power.mk

# Hand-off views of the routed block
include flow/views.mk

# Continuous integration
# CI_THREADS is the total for the steps that run side by side, and scripts/ci.sh shares it out.
CI_THREADS ?= 15
ci:
	MAKE="$(MAKE)" BUILD=$(BUILD) CI_THREADS=$(CI_THREADS) scripts/ci.sh

# The change's mutants, each caught by its testbench runs (make LANES=16 CHANGE=score_min check-change-mutants)
ifeq ($(CHANGE),score_min)
include eco/score_min/mutants.mk
endif

# The metal-only procedure tried on a scratch copy of release 1.3 (make LANES=16 CHANGE=spares spares-trial)
ifeq ($(CHANGE),spares)
include flow/spares_trial.mk
endif

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(BUILD)/flow12 $(BUILD)/layout $(STAMPS) $(BUILD)/signoff

FORCE:
