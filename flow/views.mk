# Hand-off views

VIEWS := $(BUILD)/views
VIEWS_WORK := $(VIEWS)/work
VIEWS_LAYOUT := $(BUILD)/layout
VIEWS_CORNERS := slow typ fast
VIEWS_TOP_LAYER := TopMetal1
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/dmu_$(corner).lib)
VIEWS_SDC := $(patsubst constraints/%,$(VIEWS)/sdc/%,$(SDC_FILES))
VIEW_FILES := $(VIEWS)/dmu.gds $(VIEWS)/dmu.lef $(VIEWS_LIBS) $(VIEWS)/dmu.v $(VIEWS)/dmu.spef $(VIEWS_SDC)

.PHONY: views
views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS) DEF_FILE=$(VIEWS_LAYOUT)/final.def TOP_LAYER=$(VIEWS_TOP_LAYER) CORNERS="$(VIEWS_CORNERS)" \
	    tclsh flow/views_check.tcl

$(VIEW_FILES): LAYOUT_THREADS = 3

# Copy layout, netlist and parasitics
# Every view waits for the GDS, because the final stage writes it after the netlist and parasitics.
$(VIEWS)/dmu.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/dmu.v: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT)/final.v $@
$(VIEWS)/dmu.spef: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT)/final.spef $@

# Copy the constraints of every mode
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Write the abstract
$(VIEWS)/dmu.lef: $(VIEWS_LAYOUT)/final.gds flow/views_lef.tcl
	@mkdir -p $(VIEWS_WORK)
	ODB_FILE=$(VIEWS_LAYOUT)/route.odb TOP_LAYER=$(VIEWS_TOP_LAYER) OUT=$(VIEWS) $(LAYOUT_CMD) flow/views_lef.tcl \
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

# Write one timing model a session
$(VIEWS_LIBS) &: $(VIEWS_LAYOUT)/final.gds $(VIEWS_WORK)/dmu_func.sdc flow/views.tcl
	for corner in $(VIEWS_CORNERS); do \
	    CORNER=$$corner ODB_FILE=$(VIEWS_LAYOUT)/route.odb SPEF_FILE=$(VIEWS_LAYOUT)/final.spef SDC_FILE=$(VIEWS_WORK)/dmu_func.sdc OUT=$(VIEWS) \
	        $(LAYOUT_CMD) flow/views.tcl > $(VIEWS_WORK)/model_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/model_$$corner.log; exit 1; }; \
	    grep -h "^views:\|WARNING" $(VIEWS_WORK)/model_$$corner.log; \
	done
