# Equivalence of the synthesized netlist against the RTL

EQUIV_DIR := $(BUILD)/equiv
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
equiv: $(SYNTH_DIR)/dmu.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top dmu $(if $(LANES),-D DMU_LANES=$(LANES)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	cp $(SYNTH_DIR)/dmu.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@echo "equiv: reference findings: $$(awk '{print $$1}' $(EQUIV_DIR)/in/ref.findings | sort | uniq -c | tr -s ' \n' ' ')"
	python3 tools/equiv_job.py $(EQUIV_DIR)/in/ref.findings $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    echo "equiv: exit $$status"; exit $$status

# Equivalence of the placed netlist, with scan held off and the scan outputs removed
.PHONY: equiv-place
EQUIV_PLACE_DIR := $(BUILD)/equiv_place
EQUIV_THREADS ?= 8
export EQUIV_THREADS
equiv-place: $(BUILD)/layout/placed.def
	@rm -rf $(EQUIV_PLACE_DIR) && mkdir -p $(EQUIV_PLACE_DIR)/in
	$(SYNTH_EXE) ref --top dmu $(if $(LANES),-D DMU_LANES=$(LANES)) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQUIV_PLACE_DIR)/in/ref.v --findings $(EQUIV_PLACE_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_PLACE_DIR)/ref.log 2>&1
	python3 scripts/remove_ports.py $(BUILD)/layout/placed.v $(EQUIV_PLACE_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACE_DIR)/in/stages
	EQUIV_CONSTANTS="scan_en: 0" python3 tools/equiv_job.py $(EQUIV_PLACE_DIR)/in/ref.findings $(EQUIV_LIBS) > $(EQUIV_PLACE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PLACE_DIR)) && $(EQUIV_CMD) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    echo "equiv: placed netlist, exit $$status"; exit $$status
