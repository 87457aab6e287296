# tools of this project
# synthesis: gatesyn; place and route: laypnr (as OpenROAD in the flow scripts); pictures: openroad

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
PNR_EXE = /usr/local/bin/laypnr
PICTURE_EXE = openroad

NUM_CORES ?= 8

# synthesis of level $(1) into $(BUILD)/$(1)/synth; TOP_$(1) names its top where that is another
define synthesize
	mkdir -p $(BUILD)/$(1)/synth
	DESIGN_NAME=$(or $(TOP_$(1)),$(1)) \
	SYNTH_OUT=$(BUILD)/$(1)/synth \
	SYNTH_REPORTS=$(BUILD)/$(1)/synth/reports \
	SYNTH_RTL_FILES="$(call DESIGN_FILES,$(1))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS_$(1))" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
	SYNTH_SDC=constraints/$(or $(TOP_$(1)),$(1))_func.sdc \
	SYNTH_LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS) $(SYNTH_EXTRA_LIBS_$(1))" \
	SYNTH_LEF_FILES="$(CELL_LEFS) $(MEMORY_LEFS) $(SYNTH_EXTRA_LEFS_$(1))" \
	TECH_LEF=$(TECH_LEF) \
	SYNTH_DONT_USE="$(FLOW_DONT_USE) SDF*" \
	NUM_CORES=$(NUM_CORES) \
	$(SYNTH_TOOL) tools/synth.tcl 2>&1 | tee $(BUILD)/$(1)/synth/synth.log
endef

# the stock flow, run by the router in place of OpenROAD
# the netlist and its SDC are taken as made once copied, or make would copy them again at every stage.
ORFS_RESULTS = $(abspath $(BUILD))/$(1)/orfs/results/asap7/$(1)/base
ORFS_LOGS = $(abspath $(BUILD))/$(1)/orfs/logs/asap7/$(1)/base
define orfs
	$(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
		WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
		PROJECT_ROOT=$(CURDIR) \
		BUILD_ROOT=$(abspath $(BUILD)) \
		OPENROAD_EXE=$(PNR_EXE) \
		NUM_CORES=$(NUM_CORES) \
		DONT_USE_CELLS="$(FLOW_DONT_USE)" \
		$(if $(filter synth,$(2)),,-o $(call ORFS_RESULTS,$(1))/1_2_yosys.v -o $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc) \
		$(2)
endef

# slack of the final database of level $(1) at the slow and the fast corner, a session each; $(2) and $(3)
# add slow and fast libraries, and $(4) names another results folder than the level's
define route_timing
	for corner in slow fast; do \
		TIMING_CORNER=$$corner SLOW_LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS) $(2)" \
		FAST_LIB_FILES="$(subst _SS_,_FF_,$(SLOW_LIBS)) $(MEMORY_LIBS) $(3)" \
		ODB_FILE=$(or $(4),$(call ORFS_RESULTS,$(1)))/6_final.odb SDC_FILE=constraints/$(1)_func.sdc \
		SPEF_FILE=$(or $(4),$(call ORFS_RESULTS,$(1)))/6_final.spef \
		$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) scripts/route_timing.tcl || exit 1; \
	done
endef

# a DEF beside each saved database, since OpenROAD can't read the router's own .odb
define odb_to_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/write_def.tcl 2>&1 | tee $(2).log
endef

# a layout picture from a DEF
define picture
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(3)" DEF_FILE=$(1) IMAGE_FILE=$(2) \
	$(PICTURE_EXE) -exit -no_init -no_splash flow/scripts/picture.tcl 2>&1 | tee $(2).log
endef

# setup timing report of a saved database at the slow corner
define timing_report
	LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS) $(3)" ODB_FILE=$(1) SDC_FILE=$(2) PLATFORM_DIR=$(KIT_DIR) \
	$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/report_timing.tcl
endef

# row-bank read path of a saved partition database $(1); $(2) set times the built tree
define read_path
	LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS)" ODB_FILE=$(1) SDC_FILE=constraints/dof_stripe_func.sdc PLATFORM_DIR=$(KIT_DIR) \
	$(if $(2),PROPAGATED=1) $(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/read_path.tcl
endef

# trial of the clk_pix trunk to the partition pins of a placed top
define trunk_trial
	LIB_FILES="$(SLOW_LIBS) $(MEMORY_LIBS) $(3)" ODB_FILE=$(1) SDC_FILE=$(2) PLATFORM_DIR=$(KIT_DIR) \
	$(PNR_EXE) -exit -no_init -threads $(NUM_CORES) flow/scripts/trunk_trial.tcl
endef
