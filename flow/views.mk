# Hand-off views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LAYOUT ?= $(BUILD)/layout
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func bist shift capture
VIEWS_TOP_LAYER := TopMetal1
VIEWS_OBS_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_TAP_OFFSET ?= 0.5
VIEWS_THREADS ?= 1
VIEWS_DOC ?= doc/integration.rst
VIEWS_IR_SOURCE ?= $(BUILD)/power/ir
VIEWS_LAYOUT_CELL := dmu
# A change keeps its grade's cell name, and its tables name its release
VIEWS_CELL := $(GRADE_CELL)
VIEWS_RELEASE := $(CHANGE_RELEASE)

VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(VIEWS_CELL)_$(corner).lib)
VIEWS_BARE_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/bare/$(VIEWS_CELL)_$(corner).lib)
VIEWS_SDC := $(patsubst constraints/%,$(VIEWS)/sdc/%,$(SDC_FILES))
VIEWS_SESSIONS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/netlist_$(mode)_slow.log $(VIEWS_WORK)/netlist_$(mode)_fast.log) \
    $(VIEWS_WORK)/netlist_func_typ.log
VIEWS_IR_FILES := $(foreach net,VDD VSS,$(foreach map,pins Metal5 TopMetal1,$(net)_$(map).png) $(net)_drop.csv)
VIEWS_IR := $(addprefix $(VIEWS)/ir/,$(VIEWS_IR_FILES))
VIEW_FILES := $(VIEWS)/$(VIEWS_CELL).gds $(VIEWS)/$(VIEWS_CELL).lef $(VIEWS_LIBS) $(VIEWS)/$(VIEWS_CELL).v $(VIEWS)/$(VIEWS_CELL).spef \
    $(VIEWS_SDC)
# A layout with a spare field hands off the list of its spares, and the releases without one do not
VIEWS_SPARES := $(if $(SPARE_FIELD),$(VIEWS)/$(VIEWS_CELL)_spares.csv)
VIEWS_CHECK = VIEWS_DIR=$(VIEWS) CELL=$(VIEWS_CELL) LANES=$(LANES) RELEASE=$(VIEWS_RELEASE) DEF_FILE=$(VIEWS_LAYOUT)/final.def TOP_LAYER=$(VIEWS_TOP_LAYER) \
    OBS_LAYERS="$(VIEWS_OBS_LAYERS)" CORNERS="$(VIEWS_CORNERS)" MODES="$(VIEWS_MODES)" TAP_OFFSET=$(VIEWS_TAP_OFFSET) \
    DOC_FILE=$(VIEWS_DOC) IR_FILES="$(VIEWS_IR_FILES)" SPARE_LIST=$(notdir $(VIEWS_SPARES)) tclsh flow/views_check.tcl

# Keep the abstract of release 1.0 or 1.1 in a change, so that the chip takes the change without a floorplan change
ifneq ($(CHANGE),)
VIEWS_RELEASE_LEF := $(GRADE_BUILD)/views/$(VIEWS_CELL).lef
$(VIEWS_RELEASE_LEF): release-final
	$(MAKE) --no-print-directory LANES=$(LANES) CHANGE= BUILD=$(GRADE_BUILD) $@
endif

.PHONY: views views-faults
views: $(VIEW_FILES) $(VIEWS_BARE_LIBS) $(VIEWS_SESSIONS) $(VIEWS_WORK)/gds.log $(VIEWS)/tables.rst $(VIEWS_IR) $(VIEWS_RELEASE_LEF) \
    $(VIEWS_SPARES)
	$(VIEWS_CHECK) | tee $(VIEWS)/check.txt
	$(if $(CHANGE),python3 tests/same_lef.py $(VIEWS_RELEASE_LEF) $(VIEWS)/$(VIEWS_CELL).lef | tee -a $(VIEWS)/check.txt)

$(VIEW_FILES) $(VIEWS_BARE_LIBS) $(VIEWS_SESSIONS) $(VIEWS_WORK)/power_sources.txt: LAYOUT_THREADS = $(VIEWS_THREADS)

# Copy layout, netlist and parasitics under the view cell's name
# Every view waits for the GDS, because the final stage writes it after the netlist and parasitics.
# The layout's top stays dmu in both grades, so the 16-lane views rename it to keep the grades apart.
$(VIEWS)/$(VIEWS_CELL).gds: $(VIEWS_LAYOUT)/final.gds flow/views_rename.py
	@mkdir -p $(@D)
	python3 flow/views_rename.py $< $@ $(VIEWS_LAYOUT_CELL) $(VIEWS_CELL)
$(VIEWS)/$(VIEWS_CELL).v: $(VIEWS_LAYOUT)/final.gds flow/views_rename.py
	@mkdir -p $(@D)
	python3 flow/views_rename.py $(VIEWS_LAYOUT)/final.v $@ $(VIEWS_LAYOUT_CELL) $(VIEWS_CELL)
$(VIEWS)/$(VIEWS_CELL).spef: $(VIEWS_LAYOUT)/final.gds flow/views_rename.py
	@mkdir -p $(@D)
	python3 flow/views_rename.py $(VIEWS_LAYOUT)/final.spef $@ $(VIEWS_LAYOUT_CELL) $(VIEWS_CELL)

# Copy the constraints of every mode
# Each mode file sources the common file from its own folder, so the set can be read from anywhere.
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed 's|^source constraints/dmu_common.sdc$$|source [file join [file dirname [info script]] dmu_common.sdc]|' $< > $@

# Write the abstract
$(VIEWS)/$(VIEWS_CELL).lef: $(VIEWS_LAYOUT)/final.gds flow/views_lef.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB_FILE=$(VIEWS_LAYOUT)/final.odb CELL=$(VIEWS_CELL) TOP_LAYER=$(VIEWS_TOP_LAYER) OUT=$(VIEWS) $(LAYOUT_CMD) flow/views_lef.tcl \
	    > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/lef.log

# Strip the port drivers from the functional constraints of the timing models
# A driving cell on clk would be counted into every arc of the model, and the chip applies its own drivers.
$(VIEWS_WORK)/dmu_func.sdc: constraints/dmu_func.sdc constraints/dmu_common.sdc
	@mkdir -p $(@D)
	grep -v "^ *set_driving_cell" constraints/dmu_common.sdc > $(@D)/dmu_common.sdc
	sed "s|constraints/dmu_common.sdc|$(@D)/dmu_common.sdc|" constraints/dmu_func.sdc > $@
	@grep -q "^source $(@D)/dmu_common.sdc" $@ || { echo "FAIL views: $@ does not source the stripped copy"; exit 1; }
	@echo "views: model constraints drop $$(grep -c "^ *set_driving_cell" constraints/dmu_common.sdc) set_driving_cell lines"

# Strip also the exceptions that the model writer leaves out, for comparison
$(VIEWS_WORK)/bare/dmu_func.sdc: $(VIEWS_WORK)/dmu_func.sdc
	@mkdir -p $(@D)
	grep -v "^ *set_max_delay.* -to \|^ *set_false_path.* -to " $(VIEWS_WORK)/dmu_common.sdc > $(@D)/dmu_common.sdc
	sed "s|constraints/dmu_common.sdc|$(@D)/dmu_common.sdc|" constraints/dmu_func.sdc > $@
	@echo "views: comparison constraints drop $$(grep -c "^ *set_max_delay.* -to \|^ *set_false_path.* -to " $(VIEWS_WORK)/dmu_common.sdc) exceptions"

# Write one timing model a session
$(VIEWS)/$(VIEWS_CELL)_%.lib: $(VIEWS_LAYOUT)/final.gds $(VIEWS_WORK)/dmu_func.sdc flow/views.tcl
	CORNER=$* CELL=$(VIEWS_CELL) ODB_FILE=$(VIEWS_LAYOUT)/final.odb SPEF_FILE=$(VIEWS_LAYOUT)/final.spef SDC_FILE=$(VIEWS_WORK)/dmu_func.sdc \
	    DRIVER_SDC=constraints/dmu_common.sdc LIB_FILE=$@ $(LAYOUT_CMD) flow/views.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS_WORK)/model_$*.log
$(VIEWS_WORK)/bare/$(VIEWS_CELL)_%.lib: $(VIEWS_LAYOUT)/final.gds $(VIEWS_WORK)/bare/dmu_func.sdc flow/views.tcl
	CORNER=$* CELL=$(VIEWS_CELL) ODB_FILE=$(VIEWS_LAYOUT)/final.odb SPEF_FILE=$(VIEWS_LAYOUT)/final.spef SDC_FILE=$(VIEWS_WORK)/bare/dmu_func.sdc \
	    LIB_FILE=$@ $(LAYOUT_CMD) flow/views.tcl > $(VIEWS_WORK)/bare/model_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/bare/model_$*.log; exit 1; }

# Time the netlist with its parasitics and the hand-off constraints, one mode and corner a session
$(VIEWS_WORK)/netlist_%.log: $(VIEWS)/$(VIEWS_CELL).v $(VIEWS)/$(VIEWS_CELL).spef $(VIEWS_SDC) flow/views_netlist.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) CELL=$(VIEWS_CELL) VIEWS_DIR=$(VIEWS) $(LAYOUT_CMD) flow/views_netlist.tcl \
	    > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	@grep -h "^views: netlist .* \(setup\|hold\|unannotated\)" $@.part
	mv $@.part $@

# Check the GDS
$(VIEWS_WORK)/gds.log: $(VIEWS)/$(VIEWS_CELL).gds $(VIEWS_LAYOUT)/final.def tests/views_gds.py
	@mkdir -p $(@D)
	python3 tests/views_gds.py $(VIEWS)/$(VIEWS_CELL).gds $(VIEWS_LAYOUT)/final.def $(VIEWS_CELL) > $@ 2>&1 || true
	@grep -h "^views_gds: .* failed" $@ || tail -5 $@

# Tabulate outline, pins and tap points for the integration notes
$(VIEWS_WORK)/power_sources.txt: $(VIEWS_LAYOUT)/final.gds flow/power_sources.tcl
	@mkdir -p $(@D)
	ODB_FILE=$(VIEWS_LAYOUT)/final.odb $(LAYOUT_CMD) flow/power_sources.tcl 2>&1 | grep "^power:\|^sources" > $@
$(VIEWS)/tables.rst: $(VIEWS_LAYOUT)/final.def $(VIEWS_WORK)/power_sources.txt $(VIEWS)/$(VIEWS_CELL).v flow/views_figures.tcl
	CELL=$(VIEWS_CELL) LANES=$(LANES) RELEASE=$(VIEWS_RELEASE) DEF_FILE=$(VIEWS_LAYOUT)/final.def SOURCES_FILE=$(VIEWS_WORK)/power_sources.txt \
	    NETLIST_FILE=$(VIEWS)/$(VIEWS_CELL).v OUT_FILE=$@ tclsh flow/views_figures.tcl

# List the spare cells as the DEF places them
# The list must agree with the field's own report of what it placed, which stays beside release 1.3's DEF.
ifneq ($(VIEWS_SPARES),)
$(VIEWS_SPARES): $(VIEWS_LAYOUT)/final.gds flow/views_spares.py
	@mkdir -p $(@D)
	python3 flow/views_spares.py $(VIEWS_LAYOUT)/final.def $(SPARE_LISTS_DIR)/spares_cells.txt $(VIEWS_CELL) $@
endif

# Copy the supply drop maps and their tables from the last drop run
# The drop run takes about 17 minutes, so the views never start it and stop instead on a missing map or table.
$(VIEWS)/ir/%: FORCE
	@test -f $(VIEWS_IR_SOURCE)/$* || { echo "FAIL views: $(VIEWS_IR_SOURCE)/$* is missing, make power-ir writes it"; exit 1; }
	@mkdir -p $(@D)
	cp $(VIEWS_IR_SOURCE)/$* $@

# Show the view check failing on a pin moved off its edge, on an obstruction in the keep-out, on an abstract that
# carries the other grade's cell name, on a missing drop map and on a spare list short of one spare
VIEWS_FAULTS := $(VIEWS)/faults
VIEWS_OTHER_CELL := $(if $(filter dmu16,$(VIEWS_CELL)),dmu,dmu16)
VIEWS_DROPPED_SPARE := spare_c080_flop0
views-faults: $(VIEW_FILES) $(VIEWS_BARE_LIBS) $(VIEWS_SESSIONS) $(VIEWS_WORK)/gds.log $(VIEWS)/tables.rst $(VIEWS_IR) $(VIEWS_RELEASE_LEF) \
    $(VIEWS_SPARES)
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)
	tests/views_fault.sh $(VIEWS) $(VIEWS_FAULTS)/moved_pin moved_pin $(VIEWS_CELL)
	tests/expect_fault.sh $(VIEWS_FAULTS)/moved_pin.log "^FAIL $(VIEWS_CELL).lef: pins on their layers and edges" \
	    env $(subst VIEWS_DIR=$(VIEWS),VIEWS_DIR=$(VIEWS_FAULTS)/moved_pin,$(VIEWS_CHECK))
	tests/views_fault.sh $(VIEWS) $(VIEWS_FAULTS)/blocked_keepout blocked_keepout $(VIEWS_CELL)
	tests/expect_fault.sh $(VIEWS_FAULTS)/blocked_keepout.log "^FAIL $(VIEWS_CELL).lef: keep-out free of obstructions (blocked on Metal3)" \
	    env $(subst VIEWS_DIR=$(VIEWS),VIEWS_DIR=$(VIEWS_FAULTS)/blocked_keepout,$(VIEWS_CHECK))
	tests/views_fault.sh $(VIEWS) $(VIEWS_FAULTS)/other_cell other_cell $(VIEWS_CELL) $(VIEWS_OTHER_CELL)
	tests/expect_fault.sh $(VIEWS_FAULTS)/other_cell.log "^FAIL $(VIEWS_CELL).lef: macro named $(VIEWS_CELL) (MACRO $(VIEWS_OTHER_CELL)," \
	    env $(subst VIEWS_DIR=$(VIEWS),VIEWS_DIR=$(VIEWS_FAULTS)/other_cell,$(VIEWS_CHECK))
	$(if $(CHANGE),tests/expect_fault.sh $(VIEWS_FAULTS)/moved_pin_abstract.log "^FAIL same abstract: .* differs from" \
	    python3 tests/same_lef.py $(VIEWS_RELEASE_LEF) $(VIEWS_FAULTS)/moved_pin/$(VIEWS_CELL).lef)
	tests/maps_fault.sh $(VIEWS) $(VIEWS_FAULTS)/missing_map VDD_Metal5.png
	tests/expect_fault.sh $(VIEWS_FAULTS)/missing_map.log "^FAIL ir: .*missing VDD_Metal5.png" \
	    env $(subst VIEWS_DIR=$(VIEWS),VIEWS_DIR=$(VIEWS_FAULTS)/missing_map,$(VIEWS_CHECK))
ifneq ($(VIEWS_SPARES),)
	tests/spares_fault.sh $(VIEWS) $(VIEWS_FAULTS)/dropped_spare $(notdir $(VIEWS_SPARES)) $(VIEWS_DROPPED_SPARE)
	tests/expect_fault.sh $(VIEWS_FAULTS)/dropped_spare.log "^FAIL $(notdir $(VIEWS_SPARES)): .*(missing $(VIEWS_DROPPED_SPARE))" \
	    env $(subst VIEWS_DIR=$(VIEWS),VIEWS_DIR=$(VIEWS_FAULTS)/dropped_spare,$(VIEWS_CHECK))
endif
