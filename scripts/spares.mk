# dmu spare-field check

# Reach limits in um, Manhattan from a cell's centre to the nearest spare gate and spare flop
GATE_REACH ?= 150
FLOP_REACH ?= 300

SPARES_CHECK = env LAYOUT_CMD="$(LAYOUT_CMD)" python3 scripts/check_spares.py --gate-reach $(GATE_REACH) --flop-reach $(FLOP_REACH)
SPARES_LISTS = $(SPARE_LISTS_DIR)/spares_clusters.txt $(SPARE_LISTS_DIR)/spares_cells.txt
SPARES_FAULT = $(BUILD)/layout/open_spare_input

# Check the spare field of the routed layout, then show the check failing on one open spare input
# The faulty copy is as large as the database, so it is removed whether or not the check caught it.
.PHONY: check-spares
check-spares:
	$(SPARES_CHECK) --report $(BUILD)/layout/spares_check.txt $(BUILD)/layout/final.odb $(SPARES_LISTS)
	ODB_FILE=$(BUILD)/layout/final.odb FAULT_ODB=$(SPARES_FAULT).odb $(LAYOUT_CMD) tests/open_spare_input.tcl \
	    > $(SPARES_FAULT)_make.log 2>&1 || (tail -10 $(SPARES_FAULT)_make.log; rm -f $(SPARES_FAULT).odb; exit 1)
	@grep "^open_spare_input" $(SPARES_FAULT)_make.log
	tests/expect_fault.sh $(SPARES_FAULT).log "^FAIL spare inputs: 1 spare input on no tie net: spare_c017_nand0/A$$" \
	    $(SPARES_CHECK) $(SPARES_FAULT).odb $(SPARES_LISTS); status=$$?; rm -f $(SPARES_FAULT).odb; exit $$status

# Picture of the spare field for the run record, drawn by KLayout's layout view
SPARES_IMAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARES_IMAGE_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
.PHONY: spares-image
spares-image:
	$(SPARES_IMAGE_PYTHON) scripts/spares_image.py $(BUILD)/layout/final.def $(BUILD)/layout/spares_field.png \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(SPARES_IMAGE_MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef)
