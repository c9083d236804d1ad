# Own simulations

SIM_OUT := $(BUILD)/sim
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v
SRAM_MODELS := $(wildcard tb/models/RM_*.v)
NETLIST ?= $(SYNTH_DIR)/dmu.v
SCAN_NETLIST ?= $(BUILD)/layout/placed.v

.PHONY: sim-reset-x sim-reset-x-netlist sim-scan sim-reg-reset

# Reset from an unknown state on the RTL
sim-reset-x:
	@mkdir -p $(SIM_OUT)
	$(SIM_FOUR_STATE) --top reset_x_tb tests/sim/reset_x_tb.sv $(wildcard tb/models/*.v) $(RTL_FILES) \
	    > $(SIM_OUT)/reset_x_rtl.log 2>&1; status=$$?; grep -h "^reset_x:\|ERROR" $(SIM_OUT)/reset_x_rtl.log; exit $$status

# The same on a netlist, the synthesized one unless NETLIST names another
sim-reset-x-netlist: $(NETLIST)
	@mkdir -p $(SIM_OUT)
	$(SIM_NETLIST) --top reset_x_tb tests/sim/reset_x_tb.sv $(SRAM_MODELS) $(CELL_MODELS) $(NETLIST) \
	    > $(SIM_OUT)/reset_x_$(basename $(notdir $(NETLIST))).log 2>&1; status=$$?; \
	    grep -h "^reset_x:\|ERROR" $(SIM_OUT)/reset_x_$(basename $(notdir $(NETLIST))).log; exit $$status

# Shift through every chain of a netlist with scan stitched
# Spare flops are on no chain and are left out of the count by name.
SCAN_FLOPS = $$(grep '^ *sg13g2_sdf' $(SCAN_NETLIST) | grep -vc ' \\\?spare_')
sim-scan: $(if $(filter $(BUILD)/layout/placed.v,$(SCAN_NETLIST)),$(BUILD)/layout/placed.def,$(SCAN_NETLIST))
	@mkdir -p $(SIM_OUT)
	$(SIM_NETLIST) --top scan_shift_tb tests/sim/scan_shift_tb.sv $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_NETLIST) \
	    +scan_flops=$(SCAN_FLOPS) > $(SIM_OUT)/scan_shift.log 2>&1; status=$$?; \
	    grep -h "^scan:\|ERROR" $(SIM_OUT)/scan_shift.log; exit $$status

# Register port under cfg_rst_n
REG_PORT_RTL ?= $(filter %/dmu_sync.sv %/dmu_reset_sync.sv %/dmu_clock_mux.sv %/dmu_reg_port.sv,$(RTL_FILES))
REG_RESET_SEED ?= 1
sim-reg-reset: $(REG_PORT_RTL)
	@mkdir -p $(SIM_OUT)
	$(SIM_FOUR_STATE) --top reg_reset_tb tests/sim/reg_reset_tb.sv tb/models/sg13g2_mux2_2.v $(REG_PORT_RTL) \
	    +seed=$(REG_RESET_SEED) > $(SIM_OUT)/reg_reset.log 2>&1; status=$$?; \
	    grep -h "^reg_reset:\|ERROR" $(SIM_OUT)/reg_reset.log; exit $$status
