# equivalence and four-state checks of each level

SIM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
EQUIV_BOXES_dof_engine = dof_stripe
EQUIV_CLOCKS_dof_stripe = clk_pix
EQUIV_CLOCKS_dof_engine = clk_pix clk_fab
EQUIV_LIBS_dof_engine = $(SYNTH_EXTRA_LIBS_dof_engine)

# the netlist of a saved database
define write_netlist
	mkdir -p $(dir $(2))
	ODB_FILE=$(1) NETLIST_FILE=$(2) $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/write_netlist.tcl 2>&1 | tee $(2).log
endef

# eqcheck proves the last netlist of the flow equal to the RTL, with scan held off
define equiv
	tools/equiv.sh $(1) $(2) $(BUILD)/$(1)/equiv "$(SLOW_LIBS) $(MEMORY_LIBS) $(EQUIV_LIBS_$(1))" \
		"$(call DESIGN_FILES,$(1))" "$(EQUIV_BOXES_$(1))" "$(EQUIV_CLOCKS_$(1))" \
		$(BUILD)/$(1)/synth/stages $(NUM_CORES) 2>&1 | tee $(BUILD)/$(1)/equiv.log
endef

# four-state simulation: no control output is unknown after reset. $(2) is the folder above the
# RTL's (empty for rtl/) and $(3) the run's name, where these differ from the level's
define xcheck
	mkdir -p $(BUILD)/xcheck/$(or $(3),$(1))
	cd $(BUILD)/xcheck/$(or $(3),$(1)) && poppy sim $(addprefix $(CURDIR)/,$(filter-out $(2)rtl/sram_% $(2)rtl/clock_gate.sv,$(call DESIGN_FILES,$(or $(3),$(1)))) \
		$(2)rtl/sram_256x128.sv $(2)rtl/sram_256x32.sv $(2)rtl/clock_gate.sv $(SIM_MODELS) tests/xcheck/$(1)_xcheck_tb.sv) \
		--top $(1)_xcheck_tb 2>&1 | tee $(CURDIR)/$(BUILD)/xcheck/$(or $(3),$(1)).log
	grep -q "XCHECK PASS" $(BUILD)/xcheck/$(or $(3),$(1)).log
endef
