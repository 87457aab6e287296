# flat timing and clock tree of the assembled engine, by laypnr on the sign-off's netlists and parasitics

FLAT_INPUTS ?= $(BUILD)/signoff
FLAT_DIR = $(BUILD)/flat
FLAT_THREADS = 4

# a corner's libraries, named after the slow ones
flat_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS)) $(MEMORY_LIBS)

# the engine at corner $(1) with the constraints of mode $(2), one corner a session
# SIGNOFF_MODE sends the constraints down their sign-off branch, which holds scan_en at 0.
flat_env = LIB_FILES="$(call flat_libs,$(1))" DESIGN=dof_engine PARTITION=dof_stripe \
	TOP_NETLIST=$(FLAT_INPUTS)/$(TOP_RUN)/layout/final.v PARTITION_NETLIST=$(FLAT_INPUTS)/dof_stripe/layout/final.v \
	TOP_SPEF=$(FLAT_INPUTS)/$(TOP_RUN)/parasitics/$(1).spef PARTITION_SPEF=$(FLAT_INPUTS)/dof_stripe/parasitics/$(1).spef \
	SDC_FILE=constraints/dof_engine_$(2).sdc CORNER=$(1) MODE=$(2) SIGNOFF_MODE=$(2) \
	PORT_REPORT=$(FLAT_INPUTS)/$(TOP_RUN)/report.json

# flat timing at corner $(1) in mode $(2)
define flat_timing
	mkdir -p $(FLAT_DIR)
	$(call flat_env,$(1),$(2)) REPORT_FILE=$(FLAT_DIR)/$(2)_$(1).rpt CSV_FILE=$(FLAT_DIR)/$(2)_$(1).csv \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$(2)_$(1).log
endef

# insertion delay and skew of clk_pix at SS
define clock_tree_report
	mkdir -p $(FLAT_DIR)
	$(call flat_env,SS,func) LATENCY_FILE=$(FLAT_DIR)/clock_latency_SS.csv \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/clock_tree_report.tcl 2>&1 | tee $(FLAT_DIR)/clock_tree_SS.rpt
endef

# the engine's ports flat at corner $(1) in mode $(2), against the top's own registers' mean arrival
define flat_ports
	mkdir -p $(FLAT_DIR)
	$(call flat_env,$(1),$(2)) VIEW=flat \
	CSV_FILE=$(FLAT_DIR)/ports_$(2)_$(1).csv REPORT_FILE=$(FLAT_DIR)/ports_$(2)_$(1).rpt \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/port_paths.tcl 2>&1 | tee $(FLAT_DIR)/ports_$(2)_$(1).log
endef

# the top's ports alone at corner $(1) in mode $(2), with the partitions as their timing views, from
# the sign-off's database in the sign-off's timer (openroad), so that each slack is the sign-off's own:
# the router's timer takes a reference pin's arrival on the other side for output checks.
TOP_VIEW_LIB_SS = $(PARTITION_ABSTRACT)/dof_stripe_slow.lib
TOP_VIEW_LIB_FF = $(PARTITION_ABSTRACT)/dof_stripe_fast.lib
define top_ports
	mkdir -p $(FLAT_DIR)
	VIEW=top LIB_FILES="$(call flat_libs,$(1)) $(TOP_VIEW_LIB_$(1))" TOP_ODB=$(FLAT_INPUTS)/$(TOP_RUN)/layout/final.odb \
	TOP_SPEF=$(FLAT_INPUTS)/$(TOP_RUN)/parasitics/$(1).spef SDC_FILE=constraints/dof_engine_$(2).sdc \
	CORNER=$(1) MODE=$(2) SIGNOFF_MODE=$(2) \
	CSV_FILE=$(FLAT_DIR)/top_ports_$(2)_$(1).csv REPORT_FILE=$(FLAT_DIR)/top_ports_$(2)_$(1).rpt \
	openroad -exit -no_init -no_splash -threads $(FLAT_THREADS) scripts/port_paths.tcl 2>&1 | tee $(FLAT_DIR)/top_ports_$(2)_$(1).log
endef

# the flow's results folder of the released top: TOP_RESULTS where the Makefile names one
FLOW_TOP_RESULTS = $(or $(TOP_RESULTS),$(call ORFS_RESULTS,dof_engine))

# the top's ports as the layout flow reads its final database: both corners in one session, the flow's
# own extraction and the constraints that it wrote, with its port margins and reference register
define flow_ports
	mkdir -p $(FLAT_DIR)
	VIEW=flow MODE=func CORNER=SS+FF SLOW_LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS) $(ROUTE_TIMING_LIBS_dof_engine)" \
	FAST_LIB_FILES="$(subst _SS_,_FF_,$(SLOW_LIBS)) $(MEMORY_LIBS) $(ROUTE_TIMING_FAST_LIBS_dof_engine)" \
	FLOW_ODB=$(FLOW_TOP_RESULTS)/6_final.odb FLOW_SPEF=$(FLOW_TOP_RESULTS)/6_final.spef \
	FLOW_SDC=$(FLOW_TOP_RESULTS)/6_final.sdc \
	CSV_FILE=$(FLAT_DIR)/flow_ports.csv REPORT_FILE=$(FLAT_DIR)/flow_ports.rpt \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/port_paths.tcl 2>&1 | tee $(FLAT_DIR)/flow_ports.log
endef

# the partition's own slack on each port group at corner $(1), from its sign-off run, with the
# constraints in PORT_BUDGET_SDC
PORT_BUDGET_SDC ?= constraints/dof_stripe_func.sdc
define port_budgets
	mkdir -p $(FLAT_DIR)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS)" LIB_FILES="$(call flat_libs,$(1))" DESIGN=dof_stripe \
	NETLIST_FILE=$(FLAT_INPUTS)/dof_stripe/layout/final.v SPEF_FILE=$(FLAT_INPUTS)/dof_stripe/parasitics/$(1).spef \
	MODE=func SDC_FILE=$(PORT_BUDGET_SDC) CORNER=$(1) CSV_FILE=$(FLAT_DIR)/port_budgets_$(1).csv \
	$(PNR_EXE) -exit -no_init -threads $(FLAT_THREADS) scripts/port_budgets.tcl 2>&1 | tee $(FLAT_DIR)/port_budgets_$(1).log
endef
