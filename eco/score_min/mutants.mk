# SCORE_MIN mutants
# Each mutant patch is applied on top of rtl.patch in its own copy of the sources, and the one run kept in its
# bench must fail with the stated first error.

.PHONY: check-change-mutants change-mutants-clean-run
MUTANT_DIR := $(BUILD)/mutants
SIM_JOBS ?= 4
SCORE_MIN_RUNS := +test=score_min_register +test=score_min_threshold +test=score_min_midrow

# Catching run and first-error pattern
MUTANT_NAMES := reset_one no_core_reset whole_word compare_le compare_high_bits all_at_255 single_copy unsampled

MUTANT_RUN_reset_one := score_min_register
MUTANT_MESSAGE_reset_one := first: register 0x28 SCORE_MIN reset value: expected 0x00000000, got 0x00000001

MUTANT_RUN_no_core_reset := score_min_register
MUTANT_MESSAGE_no_core_reset := first: SCORE_MIN after rst_n in mid-traffic, read in the first cycle after release: expected 0x00000000, got 0x00000096

MUTANT_RUN_whole_word := score_min_register
MUTANT_MESSAGE_whole_word := first: register 0x28 SCORE_MIN after writing 0xFFFFFFFF: expected 0x000000ff, got 0xffffffff

MUTANT_RUN_compare_le := score_min_threshold
MUTANT_MESSAGE_compare_le := first: stream row 0 (frame row 0 of 4, SCORE_MIN 0) pixel [0-9]*: expected .* s=0 v=1 m=0 hi=0x0, got .* s=0 v=0 m=0

MUTANT_RUN_compare_high_bits := score_min_threshold
MUTANT_MESSAGE_compare_high_bits := first: stream row 1 (frame row 1 of 4, SCORE_MIN [0-9]*[13579]) pixel [0-9]*: expected .* v=0 .*, got .* v=1

MUTANT_RUN_all_at_255 := score_min_threshold
MUTANT_MESSAGE_all_at_255 := first: stream row 2 (frame row 2 of 4, SCORE_MIN 255) pixel [0-9]*: expected .* s=255 v=1 .*, got .* s=255 v=0

MUTANT_RUN_single_copy := score_min_midrow
MUTANT_MESSAGE_single_copy := first: stream row 1 (frame row 1 of 4, SCORE_MIN 0) pixel 1023: expected .* v=1 .*, got .* v=0

MUTANT_RUN_unsampled := score_min_midrow
MUTANT_MESSAGE_unsampled := first: stream row 1 (frame row 1 of 4, SCORE_MIN 0) pixel [0-9]*: expected .* v=1 .*, got .* v=0

# Pass the runs without a mutant
change-mutants-clean-run: $(CHANGE_SRC)/applied
	@rm -rf $(MUTANT_DIR)/clean && mkdir -p $(MUTANT_DIR)/clean/bench
	python3 eco/$(CHANGE)/bench_design.py $(DESIGN_FILE) $(CHANGE_SRC) $(CHANGE_SRC) $(MUTANT_DIR)/clean/design.json \
	    $(SCORE_MIN_RUNS)
	DESIGN_FILE=$(MUTANT_DIR)/clean/design.json SIM_EXE=$(SIM_EXE) SIM_JOBS=$(SIM_JOBS) \
	    python3 tools/run_bench.py $(MUTANT_DIR)/clean/bench

define change_mutant
.PHONY: change-mutant-$(1)
change-mutant-$(1): change-mutants-clean-run
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/bench
	cp -r $(CHANGE_SRC) $(MUTANT_DIR)/$(1)/src
	patch -p1 --no-backup-if-mismatch -s -d $(MUTANT_DIR)/$(1)/src < eco/$(CHANGE)/mutants/$(1).patch
	python3 eco/$(CHANGE)/bench_design.py $(DESIGN_FILE) $(CHANGE_SRC) $(MUTANT_DIR)/$(1)/src $(MUTANT_DIR)/$(1)/design.json \
	    +test=$(MUTANT_RUN_$(1))
	tests/expect_fault.sh $(MUTANT_DIR)/$(1).log "$(MUTANT_MESSAGE_$(1))" \
	    env DESIGN_FILE=$(MUTANT_DIR)/$(1)/design.json SIM_EXE=$(SIM_EXE) SIM_JOBS=$(SIM_JOBS) \
	    python3 tools/run_bench.py $(MUTANT_DIR)/$(1)/bench
endef
$(foreach name,$(MUTANT_NAMES),$(eval $(call change_mutant,$(name))))

check-change-mutants: $(foreach name,$(MUTANT_NAMES),change-mutant-$(name))
	@echo "check-change-mutants: $(words $(MUTANT_NAMES)) mutants caught"

# Probe score_min_midrow's row timing
.PHONY: change-midrow-probe
change-midrow-probe: $(CHANGE_SRC)/applied
	@rm -rf $(BUILD)/probe && mkdir -p $(BUILD)/probe/bench
	python3 eco/$(CHANGE)/bench_design.py $(DESIGN_FILE) $(CHANGE_SRC) $(CHANGE_SRC) $(BUILD)/probe/design.json \
	    -DSCORE_MIN_PROBE +test=score_min_midrow
	DESIGN_FILE=$(BUILD)/probe/design.json SIM_EXE=$(SIM_EXE) SIM_JOBS=$(SIM_JOBS) \
	    python3 tools/run_bench.py $(BUILD)/probe/bench
	@grep -h "probe:\|left after" "$(BUILD)/probe/bench/test=score_min_midrow.log"
