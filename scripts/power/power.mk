# Power and supply drop of the routed design

include tools/power.mk

POWER_OUT := $(BUILD)/power
POWER_ACTIVITY ?= $(POWER_OUT)/activity
POWER_TESTS := workload virus
POWER_NETLIST := $(BUILD)/layout/final.v
POWER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
POWER_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
POWER_COMMIT = $(shell git describe --always --dirty)
POWER_ENV = PROJECT_ROOT=$(PROJECT_ROOT) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(abspath $(BUILD)/layout) \
    SIGNOFF_CONFIG=$(SIGNOFF_CONFIG)

.PHONY: power-activity power-ratio power-faults power-ir power-ir-openroad
power-ratio power-faults power-ir: LAYOUT_THREADS = 4

# Simulate the routed netlist and dump a window of each test
power-activity: $(foreach test,$(POWER_TESTS),$(POWER_ACTIVITY)/$(test).vcd)
$(POWER_ACTIVITY)/%.vcd: $(POWER_NETLIST) scripts/power/power_tb.sv $(POWER_BENCH)
	@mkdir -p $(@D)
	@echo "power: simulating the routed netlist, +test=$*"
	$(SIM_POWER) --top power_tb $(POWER_BENCH) $(wildcard tb/models/RM_*.v) \
	    $(POWER_CELLS)/sg13g2_udp.v $(POWER_CELLS)/sg13g2_stdcell.v $(POWER_NETLIST) scripts/power/power_tb.sv \
	    +test=$* +period_ns=$(POWER_PERIOD) +dump_file=$(abspath $@).part > $(@D)/$*.log 2>&1 \
	    || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -h "^power:\|BENCH" $(@D)/$*.log
	@grep -q "^BENCH PASS" $(@D)/$*.log && grep -q "^power: window closes" $(@D)/$*.log \
	    || { echo "FAIL power: $* did not pass or left its window open"; exit 1; }
	mv $@.part $@

# Compute the standard-cell power of each test and the ratio of the two
power-ratio: $(POWER_OUT)/power_ratio.txt
$(POWER_OUT)/%_power.json: $(POWER_ACTIVITY)/%.vcd scripts/power/power_report.tcl $(BUILD)/layout/final.spef
	@mkdir -p $(@D)
	ACTIVITY_NAME=$* ACTIVITY_FILE=$< SIM_LOG=$(POWER_ACTIVITY)/$*.log OUT=$(POWER_OUT) $(POWER_ENV) \
	    $(LAYOUT_CMD) scripts/power/power_report.tcl > $(POWER_OUT)/$*_power.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/$*_power.log; exit 1; }
	@grep -h "^power:" $(POWER_OUT)/$*_power.log
$(POWER_OUT)/power_ratio.txt: $(POWER_OUT)/workload_power.json $(POWER_OUT)/virus_power.json scripts/power/power_ratio.py
	python3 scripts/power/power_ratio.py $(POWER_OUT)/workload_power.json $(POWER_OUT)/virus_power.json | tee $@.part
	mv $@.part $@

# Show the checks failing on swapped activities, a report without numbers, a drop over the limit, the other rail's network and a missing log
POWER_FAULTS := $(POWER_OUT)/faults
power-faults: $(foreach test,$(POWER_TESTS),$(POWER_ACTIVITY)/$(test).vcd) $(POWER_OUT)/ir/ir_drop.txt
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/ir
	for pair in workload:virus virus:workload; do \
	    name=$${pair%%:*}; dump=$${pair##*:}; \
	    ACTIVITY_NAME=$$name ACTIVITY_FILE=$(POWER_ACTIVITY)/$$dump.vcd SIM_LOG=$(POWER_ACTIVITY)/$$dump.log \
	        OUT=$(POWER_FAULTS) $(POWER_ENV) $(LAYOUT_CMD) scripts/power/power_report.tcl > $(POWER_FAULTS)/$${name}_power.log 2>&1 \
	        || { tail -20 $(POWER_FAULTS)/$${name}_power.log; exit 1; }; \
	done
	tests/expect_fault.sh $(POWER_FAULTS)/swapped.log "FAIL power: ratio" \
	    python3 scripts/power/power_ratio.py $(POWER_FAULTS)/workload_power.json $(POWER_FAULTS)/virus_power.json
	echo '{"Sequential": {"total": "n/a"}}' > $(POWER_FAULTS)/unreadable_power.json
	tests/expect_fault.sh $(POWER_FAULTS)/unreadable.log "FAIL power: .*unreadable_power.json unreadable" \
	    python3 scripts/power/power_ratio.py $(POWER_FAULTS)/workload_power.json $(POWER_FAULTS)/unreadable_power.json
	cp $(POWER_OUT)/ir/*_voltage.csv $(POWER_FAULTS)/ir/
	awk '/^Net *: VDD/ {vdd = 1} /^Net *: VSS/ {vdd = 0} vdd && /^Worstcase IR drop/ {$$0 = "Worstcase IR drop: 2.10e-02 V"} 1' \
	    $(POWER_OUT)/ir/power_ir.log > $(POWER_FAULTS)/ir/power_ir.log
	tests/expect_fault.sh $(POWER_FAULTS)/high_drop.log "FAIL power: VDD drop above 1.6 %" \
	    python3 scripts/power/ir_map.py $(POWER_FAULTS)/ir $(SIGNOFF_CONFIG) $(BUILD)/layout/final.def "$(POWER_COMMIT)"
	cp $(POWER_OUT)/ir/power_ir.log $(POWER_FAULTS)/ir/
	cp $(POWER_OUT)/ir/VSS_grid.raw $(POWER_FAULTS)/ir/VDD_grid.raw
	tests/expect_fault.sh $(POWER_FAULTS)/other_network.log "FAIL power: VDD network solved to" \
	    python3 scripts/power/ir_map.py $(POWER_FAULTS)/ir $(SIGNOFF_CONFIG) $(BUILD)/layout/final.def "$(POWER_COMMIT)"
	rm $(POWER_FAULTS)/ir/power_ir.log
	tests/expect_fault.sh $(POWER_FAULTS)/no_log.log "FAIL power: .*power_ir.log is missing" \
	    python3 scripts/power/ir_map.py $(POWER_FAULTS)/ir $(SIGNOFF_CONFIG) $(BUILD)/layout/final.def "$(POWER_COMMIT)"

# Solve the static drop of both rails at the virus power, fed from the tap points of the sign-off file
# The maps and tables are titled with the checkout's commit and the DEF's name, so a hand-off can be traced to its run.
# Each rail's network is solved again in ngspice for the maps of the top layers, without the deck's own analysis lines, which ngspice does not take.
power-ir: $(POWER_OUT)/ir/ir_drop.txt
$(POWER_OUT)/ir/ir_drop.txt: $(POWER_ACTIVITY)/virus.vcd scripts/power/power_ir.tcl scripts/power/ir_map.py $(SIGNOFF_CONFIG)
	@mkdir -p $(@D)
	ACTIVITY_FILE=$< SIM_LOG=$(POWER_ACTIVITY)/virus.log OUT=$(@D) $(POWER_ENV) \
	    $(LAYOUT_CMD) scripts/power/power_ir.tcl > $(@D)/power_ir.log 2>&1 || { tail -20 $(@D)/power_ir.log; exit 1; }
	@grep -h "^power:\|Worstcase IR drop" $(@D)/power_ir.log
	for net in VDD VSS; do \
	    { grep -v "^\.SAVE\|^\.OP\|^\.END\|^\.OPTION" $(@D)/$${net}_grid.sp; \
	      printf '.control\nop\nwrite %s\nquit\n.endc\n.end\n' $(abspath $(@D))/$${net}_grid.raw; } > $(@D)/$${net}_solve.sp; \
	    echo "power: solving the $$net network again"; \
	    ngspice -b $(@D)/$${net}_solve.sp > $(@D)/$${net}_solve.log 2>&1 & \
	done; wait
	MAP_CELL=$(VIEWS_CELL) python3 scripts/power/ir_map.py $(@D) $(SIGNOFF_CONFIG) $(BUILD)/layout/final.def "$(POWER_COMMIT)" | tee $@.part
	mv $@.part $@

# Solve the same drop on OpenROAD's own network, for comparison
power-ir-openroad: $(POWER_OUT)/ir/ir_drop.txt
	@mkdir -p $(POWER_OUT)/ir/openroad
	IR_DIR=$(POWER_OUT)/ir OUT=$(POWER_OUT)/ir/openroad $(POWER_ENV) \
	    openroad -no_init -threads 4 -exit scripts/power/ir_openroad.tcl > $(POWER_OUT)/ir/openroad/ir_openroad.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/ir/openroad/ir_openroad.log; exit 1; }
	@grep -h "^power:\|^Net  \|Total power\|Worstcase IR drop" $(POWER_OUT)/ir/openroad/ir_openroad.log
