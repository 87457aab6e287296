# scan shift simulation of a gate netlist

SCAN_CELL_MODELS = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(KIT_DIR)/verilog/stdcell/empty.v
SCAN_THREADS = 2

# level $(1) from netlists $(2), with the bench that scripts/scan_shift.py wrote to $(BUILD)/scan/$(1)
# The kit's models are read as a library, so that the ICG model of tb/models stands in for the kit's.
define scan_shift
	cd $(BUILD)/scan/$(1) && poppy sim -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
		$(addprefix -v ,$(SCAN_CELL_MODELS)) $(abspath $(SIM_MODELS) $(2)) cells_vt.v scan_shift_tb.sv \
		--top scan_shift_tb 2>&1 | tee sim.log
	grep -q "^SCAN PASS $(1) " $(BUILD)/scan/$(1)/sim.log
endef
