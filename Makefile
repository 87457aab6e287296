SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
LEVELS = dof_stripe dof_engine
# levels whose routed database gets a timing ECO before the final stage
ECO_LEVELS = dof_engine
# the top's sign-off run, which the flat, port and IR checks read
TOP_RUN = dof_engine

include flow/asap7.mk

# the RTL of a level, as its design file lists it, or as DESIGN_FILES_<level> gives it
DESIGN_FILES = $(or $(DESIGN_FILES_$(1)),$(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"))

# the netlist that each level's layout flow reads, and the folder and target name of its final stage
FLOW_NETLIST_dof_stripe = $(BUILD)/dof_stripe/synth/dof_stripe.v
FLOW_NETLIST_dof_engine = $(BUILD)/dof_engine/synth/dof_engine.v
FINAL_NAME_dof_stripe = dof_stripe
FINAL_NAME_dof_engine = dof_engine

include tools/tools.mk
include tools/check.mk
include tools/scan.mk
include tools/flat.mk

# A stamp holds the hashes of its inputs and is rewritten only when their content changes,
# so a stage is redone for a changed input and not for a touched one. Each make writes its own
# temporary file, since CI runs several makes on the same stamps at once.
.PHONY: FORCE
FORCE:
define stamp_rule
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(dir $$@)
	@new=$$$$(mktemp $$@.XXXXXX) && sha256sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# the top takes the routed partition as a hardened block
SYNTH_BLACKBOXES_dof_engine = dof_stripe
PARTITION_ABSTRACT = $(BUILD)/dof_stripe/views
SYNTH_EXTRA_LIBS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe_slow.lib
SYNTH_EXTRA_LEFS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe.lef
PICTURE_LEFS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe.lef
ROUTE_TIMING_LIBS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe_slow.lib
ROUTE_TIMING_FAST_LIBS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe_fast.lib

.PHONY: all synth floorplan place check cts route gds views
all: place
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check: $(addprefix check-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

# floorplan and scan targets of level $(1) on DEF $(2)
define floorplan_check
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(PICTURE_LEFS_$(1))" DEF_FILE=$(2) LEVEL=$(1) CONFIG_FILE=flow/$(1)/config.mk \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(2).check.log
endef

# the hooks of each stage
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,scan_swap.tcl tapcell.tcl write_netlist.tcl)
FLOORPLAN_SCRIPTS_dof_stripe = $(addprefix flow/scripts/,stripe_macros.tcl stripe_pdn.tcl stripe_pdn_sparse.tcl stripe_pins.tcl stripe_plan.tcl stripe_shape.tcl)
FLOORPLAN_SCRIPTS_dof_engine = $(addprefix flow/scripts/,engine_partitions.tcl engine_pdn.tcl engine_pins.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,scan_stitch.tcl port_buffers.tcl place_repair.tcl vt_cap.tcl)
PLACE_SCRIPTS_dof_stripe = flow/scripts/stripe_reset.tcl
PLACE_SCRIPTS_dof_engine = flow/scripts/engine_ports.tcl flow/scripts/engine_nets.tcl flow/scripts/engine_reset.tcl tools/net_layers.tcl
CTS_SCRIPTS = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl vt_cap.tcl)
CTS_SCRIPTS_dof_engine = $(addprefix flow/scripts/,clock_trim.tcl engine_cts_pre.tcl engine_nets.tcl engine_reset.tcl engine_trunk.tcl layer_rc.tcl) tools/net_layers.tcl
ROUTE_SCRIPTS = $(addprefix flow/scripts/,grt_post.tcl vt_cap.tcl)
ROUTE_SCRIPTS_dof_engine = $(addprefix flow/scripts/,engine_route_pre.tcl engine_nets.tcl engine_reset.tcl layer_rc.tcl) tools/net_layers.tcl
FINAL_SCRIPTS_dof_engine = flow/scripts/final_pre.tcl

# the partition's timing views carry no arc for rst_pix_n: the top bounds the reset to each partition
# pin itself, with the partition's share of the period taken off, which a view's arc would fold the
# partition's clock insertion into.
VIEW_SDC_dof_stripe = set_false_path -from [get_ports rst_pix_n]

define level_rules
.PHONY: timing-$(1) abstract-$(1) synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) check-$(1)

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/stamps/$(1)_synth.sha
	$$(call synthesize,$(1))

# The stock makefile does not see the hooks, so a stage whose inputs changed is cleared first.
# Each stage clears only its own results: a later stage whose inputs kept their content keeps its own.
floorplan-$(1): $(BUILD)/$(1)/floorplan.def
$(BUILD)/$(1)/floorplan.def: $(BUILD)/stamps/$(1)_floorplan.sha
	mkdir -p $(BUILD)/$(1)
	$$(call orfs,$(1),synth)
	rm -f $$(call ORFS_RESULTS,$(1))/2_*
	$$(call orfs,$(1),floorplan)
	$$(call odb_to_def,$$(call ORFS_RESULTS,$(1))/2_floorplan.odb,$$@)

place-$(1): $(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.png
$(BUILD)/$(1)/place.def: $(BUILD)/stamps/$(1)_place.sha
	rm -f $$(call ORFS_RESULTS,$(1))/3_*
	$$(call orfs,$(1),place)
	$$(call odb_to_def,$$(call ORFS_RESULTS,$(1))/3_place.odb,$$@)
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.def flow/scripts/picture.tcl
	$$(call picture,$$<,$$@,$(PICTURE_LEFS_$(1)))

timing-$(1): $(BUILD)/$(1)/place_timing.rpt
$(BUILD)/$(1)/place_timing.rpt: $(BUILD)/$(1)/place.def
	$$(call timing_report,$$(call ORFS_RESULTS,$(1))/3_place.odb,constraints/$(1)_func.sdc,$(SYNTH_EXTRA_LIBS_$(1))) 2>&1 | tee $$@

abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef
$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/place.def
	mkdir -p $(BUILD)/$(1)/abstract
	# the views come from an SDC without the port drivers, which name the slow library and
	# would be counted into every arc. Each corner's view is written in a session of its own.
	cp $$(call ORFS_RESULTS,$(1))/3_place.odb $$(call ORFS_RESULTS,$(1))/3_views.odb
	(grep -v '^set_driving_cell' $$(call ORFS_RESULTS,$(1))/3_place.sdc; echo '$(VIEW_SDC_$(1))') > $$(call ORFS_RESULTS,$(1))/3_views.sdc
	$$(call orfs,$(1),do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=slow)
	$$(call orfs,$(1),do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=fast)
	$$(call orfs,$(1),do-generate_abstract ABSTRACT_SOURCE=3_views CORNERS=typical)
	cp $$(addprefix $$(call ORFS_RESULTS,$(1))/$(1),.lef _slow.lib _fast.lib _typical.lib) $(BUILD)/$(1)/abstract/

check-$(1): $(BUILD)/$(1)/floorplan.def $(BUILD)/$(1)/place.def $(BUILD)/$(1)/final.gds
	tclsh scripts/check_slvt.tcl $(FLOW_NETLIST_$(1)) 2>&1 | tee $(BUILD)/$(1)/check_slvt_synth.log
	tclsh scripts/check_slvt.tcl $(BUILD)/$(1)/place.def 2>&1 | tee $(BUILD)/$(1)/check_slvt_place.log
	tclsh scripts/check_slvt.tcl $(BUILD)/$(1)/final.def 2>&1 | tee $(BUILD)/$(1)/check_slvt_final.log
	$$(call floorplan_check,$(1),$(BUILD)/$(1)/floorplan.def)
	$$(call floorplan_check,$(1),$(BUILD)/$(1)/place.def)
	$$(call floorplan_check,$(1),$(BUILD)/$(1)/final.def)

cts-$(1): $(BUILD)/$(1)/cts.def
$(BUILD)/$(1)/cts.def: $(BUILD)/stamps/$(1)_cts.sha
	rm -f $$(call ORFS_RESULTS,$(1))/4_*
	$$(call orfs,$(1),do-cts)
	$$(call odb_to_def,$$(call ORFS_RESULTS,$(1))/4_cts.odb,$$@)

route-$(1): $(BUILD)/$(1)/route.def
$(BUILD)/$(1)/route.def: $(BUILD)/stamps/$(1)_route.sha
	rm -f $$(call ORFS_RESULTS,$(1))/5_*
	$$(call orfs,$(1),do-route)
	$$(call odb_to_def,$$(call ORFS_RESULTS,$(1))/5_route.odb,$$@)
endef

# the final stage of level $(1) into $(BUILD)/$(2), with targets named after $(2): the final database,
# its netlist and the GDS with the memories (and at the top the partitions) merged
define final_rules
.PHONY: final-$(2) gds-$(2) route-check-$(2)
final-$(2): $(BUILD)/$(2)/final.gds
gds-$(2): $(BUILD)/$(2)/final.gds $(BUILD)/$(2)/final.png
$(BUILD)/$(2)/final.gds: $(BUILD)/stamps/$(1)_final.sha
	rm -f $$(call ORFS_RESULTS,$(1))/6_*
	mkdir -p $(BUILD)/$(2)
	$$(call orfs,$(1),do-finish)
	$$(call orfs,$(1),do-gds)
	cp $$(call ORFS_RESULTS,$(1))/6_final.def $(BUILD)/$(2)/final.def
	cp $$(call ORFS_RESULTS,$(1))/6_final.v $(BUILD)/$(2)/final.v
	cp $$(call ORFS_RESULTS,$(1))/6_final.gds $$@
$(BUILD)/$(2)/final.png: $(BUILD)/$(2)/final.gds flow/scripts/picture.tcl
	$$(call picture,$(BUILD)/$(2)/final.def,$$@,$(PICTURE_LEFS_$(1)))

# setup and hold of the final database on the flow's own extraction, at the slow and fast corners
$(BUILD)/$(2)/route_timing.rpt: $(BUILD)/$(2)/final.gds scripts/route_timing.tcl
	$$(call route_timing,$(1),$(ROUTE_TIMING_LIBS_$(1)),$(ROUTE_TIMING_FAST_LIBS_$(1))) 2>&1 | tee $$@

# the router's violations, the supply connections and that slack, against signoff/pending
route-check-$(2): $(BUILD)/$(2)/route_timing.rpt
	python3 scripts/check_slack.py $(2) --route $$(call ORFS_LOGS,$(1))/5_2_route.json \
		$(if $(filter $(1),$(ECO_LEVELS)),--eco $$(call ORFS_LOGS,$(1))/5_4_eco.log) \
		--final $$(call ORFS_LOGS,$(1))/6_report.log --timing $$< 2>&1 | tee $(BUILD)/$(2)/route_check.log
endef

# a hardened block's abstract and timing views, each corner in a session of its own
.PHONY: views-dof_stripe
views-dof_stripe: $(BUILD)/dof_stripe/views/dof_stripe.lef
$(BUILD)/dof_stripe/views/dof_stripe.lef: $(BUILD)/dof_stripe/final.gds
	$(call write_views,dof_stripe,$(call ORFS_RESULTS,dof_stripe),$(BUILD)/dof_stripe)

# views of level $(1) from the final database in results folder $(2), into $(3)/views, with the
# stock flow's variant $(4) if given. The database's extracted parasitics go with it under the view's
# name, since the stock abstract step falls back to placement estimates for a name without them.
define write_views
	mkdir -p $(3)/views
	cp $(2)/6_final.odb $(2)/6_views.odb
	cp $(2)/6_final.spef $(2)/6_views.spef
	(grep -v '^set_driving_cell' $(2)/6_final.sdc; echo '$(VIEW_SDC_$(1))') > $(2)/6_views.sdc
	$(call orfs,$(1),do-generate_abstract $(if $(4),FLOW_VARIANT=$(4)) ABSTRACT_SOURCE=6_views CORNERS=slow)
	cp $(2)/$(1)_slow.lib $(3)/views/
	$(call orfs,$(1),do-generate_abstract $(if $(4),FLOW_VARIANT=$(4)) ABSTRACT_SOURCE=6_views CORNERS=fast)
	cp $(2)/$(1)_fast.lib $(3)/views/
	$(call orfs,$(1),do-generate_abstract $(if $(4),FLOW_VARIANT=$(4)) ABSTRACT_SOURCE=6_views CORNERS=typical)
	cp $(2)/$(1)_typical.lib $(3)/views/
	cp $(3)/final.gds $(3)/views/$(1).gds
	cp $(2)/$(1).lef $(3)/views/$(1).lef
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level),$(FINAL_NAME_$(level)))))

$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_synth,$(call DESIGN_FILES,$(level)) constraints/$(level)_func.sdc tools/synth.tcl tools/tools.mk flow/asap7.mk $(SYNTH_EXTRA_LIBS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_floorplan,$(FLOW_NETLIST_$(level)) flow/$(level)/config.mk flow/asap7.mk $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_SCRIPTS_$(level)) constraints/$(level)_func.sdc)))
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_place,$(BUILD)/$(level)/floorplan.def flow/$(level)/config.mk constraints/$(level)_func.sdc $(PLACE_SCRIPTS) $(PLACE_SCRIPTS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_cts,$(BUILD)/$(level)/place.def constraints/$(level)_func.sdc flow/$(level)/route.mk $(CTS_SCRIPTS) $(CTS_SCRIPTS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_route,$(BUILD)/$(level)/cts.def constraints/$(level)_func.sdc $(ROUTE_SCRIPTS) $(ROUTE_SCRIPTS_$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stamp_rule,$(level)_final,$(BUILD)/$(level)/$(if $(filter $(level),$(ECO_LEVELS)),eco,route).def constraints/$(level)_func.sdc $(FINAL_SCRIPTS_$(level)))))
$(foreach level,$(ECO_LEVELS),$(eval $(call stamp_rule,$(level)_eco,$(BUILD)/$(level)/route.def constraints/$(level)_func.sdc tools/eco.tcl flow/$(level)/route.mk $(ROUTE_SCRIPTS_$(level)))))

# timing ECO on the routed database with extracted parasitics, ahead of the final stage. It reads
# the routed database before fill and writes the filled one that the final stage takes.

.PHONY: $(addprefix eco-,$(ECO_LEVELS))
$(foreach level,$(ECO_LEVELS),$(eval eco-$(level): $(BUILD)/$(level)/eco.def))
$(addprefix $(BUILD)/,$(addsuffix /eco.def,$(ECO_LEVELS))): $(BUILD)/%/eco.def: $(BUILD)/stamps/%_eco.sha
	rm -f $(call ORFS_RESULTS,$*)/5_route.odb
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	test -f $(call ORFS_RESULTS,$*)/5_route.odb
	$(call odb_to_def,$(call ORFS_RESULTS,$*)/5_route.odb,$@)

# the top's views, for the hand-off set
.PHONY: views-dof_engine
views-dof_engine: $(BUILD)/dof_engine/views/dof_engine.lef
$(BUILD)/dof_engine/views/dof_engine.lef: $(BUILD)/dof_engine/final.gds
	$(call write_views,dof_engine,$(call ORFS_RESULTS,dof_engine),$(BUILD)/dof_engine)

# equivalence of the final netlist with the RTL, and the four-state check
.PHONY: $(addprefix equiv-,$(LEVELS)) $(addprefix xcheck-,$(LEVELS))
$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/final.gds
	$(call equiv,$*,$(BUILD)/$*/final.v)
$(addprefix xcheck-,$(LEVELS)): xcheck-%:
	$(call xcheck,$*)

# scan shift through every chain of the final netlist; the top also reads the partition's
SCAN_PARTITIONS_dof_engine = $(BUILD)/dof_stripe/final.v
.PHONY: $(addprefix scan-,$(LEVELS))
scan-dof_engine: $(BUILD)/dof_stripe/final.gds
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/final.gds))
$(addprefix scan-,$(LEVELS)): scan-%:
	mkdir -p $(BUILD)/scan
	python3 scripts/scan_shift.py $* $(BUILD)/$*/final.v $(addprefix --partition ,$(SCAN_PARTITIONS_$*)) \
		--lef $(CELL_LEFS) $(MEMORY_LEFS) --out $(BUILD)/scan/$* 2>&1 | tee $(BUILD)/scan/$*.log
	$(call scan_shift,$*,$(BUILD)/$*/final.v $(SCAN_PARTITIONS_$*))

# hand-off set of each level, after make signoff: the flow's layout and views, and the sign-off's
# netlist and parasitics at SS and FF. Nothing here is rebuilt unless its inputs changed.
# RUN_<level> names the run in the manifest (make handoff RUN_dof_stripe=P18).
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LIBS_dof_engine_SS = $(PARTITION_ABSTRACT)/dof_stripe_slow.lib
HANDOFF_LIBS_dof_engine_FF = $(PARTITION_ABSTRACT)/dof_stripe_fast.lib
HANDOFF_LEFS_dof_engine = $(PARTITION_ABSTRACT)/dof_stripe.lef
# constraints of level $(1) in mode $(2) at corner $(3), written out as plain SDC on the level's final
# netlist and parasitics of that corner, one corner a session. A port delay that counts from the mean
# clock arrival is a number for each corner, so each corner has its file. The session runs in the
# sign-off's timer, so that the number is the sign-off's own measure.
define write_sdc
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(HANDOFF_LEFS_$(1))" \
	LIB_FILES="$(call flat_libs,$(3)) $(HANDOFF_LIBS_$(1)_$(3))" NETLIST_FILE=$(HANDOFF_DIR)/$(1)/$(1).v DESIGN=$(1) \
	SPEF_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	SDC_FILE=constraints/$(1)_$(2).sdc SIGNOFF_MODE=$(2) OUT_FILE=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	openroad -exit -no_init -no_splash scripts/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc.log
endef
.PHONY: handoff $(addprefix handoff-,$(LEVELS))
handoff: $(addprefix handoff-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval handoff-$(level): $(BUILD)/$(level)/views/$(level).lef))
$(addprefix handoff-,$(LEVELS)): handoff-%:
	test -f $(BUILD)/signoff/$*/report.json || { echo "no sign-off run of $*: run make signoff first"; exit 1; }
	rm -rf $(HANDOFF_DIR)/$* && mkdir -p $(HANDOFF_DIR)/$*
	cp $(addprefix $(BUILD)/$*/views/$*,.gds .lef _slow.lib _fast.lib _typical.lib) $(HANDOFF_DIR)/$*/
	cp $(BUILD)/signoff/$*/layout/final.v $(HANDOFF_DIR)/$*/$*.v
	cp $(BUILD)/$*/final.def $(HANDOFF_DIR)/$*/$*.def
	cp $(BUILD)/signoff/$*/parasitics/SS.spef $(HANDOFF_DIR)/$*/$*_SS.spef
	cp $(BUILD)/signoff/$*/parasitics/FF.spef $(HANDOFF_DIR)/$*/$*_FF.spef
	$(call write_sdc,$*,func,SS)
	$(call write_sdc,$*,func,FF)
	$(call write_sdc,$*,shift,SS)
	$(call write_sdc,$*,shift,FF)
	python3 scripts/handoff_manifest.py $* $(HANDOFF_DIR)/$* --report $(BUILD)/signoff/$*/report.json $(if $(RUN_$*),--run $(RUN_$*))

# the partition's row-bank read path at placement with an ideal clock and after the tree
.PHONY: read-path-dof_stripe
read-path-dof_stripe: $(BUILD)/dof_stripe/cts.def
	$(call read_path,$(call ORFS_RESULTS,dof_stripe)/3_place.odb) 2>&1 | tee $(BUILD)/dof_stripe/read_path_place.rpt
	$(call read_path,$(call ORFS_RESULTS,dof_stripe)/4_cts.odb,propagated) 2>&1 | tee $(BUILD)/dof_stripe/read_path_cts.rpt

# outline and pins of each level against release 1.3's, from the tables that scripts/pin_table.py wrote
.PHONY: pins-dof_stripe pins-dof_engine arrivals-dof_engine
pins-dof_stripe pins-dof_engine: pins-%: $(BUILD)/%/final.gds
	python3 scripts/pin_table.py check flow/pins/$*.csv $(BUILD)/$*/final.def

# the top's clock arrivals against the integration notes, after make signoff
arrivals-dof_engine:
	python3 scripts/check_arrivals.py --report $(BUILD)/signoff/dof_engine/report.json \
		--notes doc/integration.rst --tolerance-ps 5

# layout pictures of the final databases for the run records, scaled down
.PHONY: figures
figures: $(BUILD)/dof_stripe/final.png $(BUILD)/dof_engine/final.png
	convert $(BUILD)/dof_stripe/final.png -resize 900x -colors 64 runs/figures/dof_stripe_final.png
	convert $(BUILD)/dof_engine/final.png -resize 1600x -colors 64 runs/figures/dof_engine_final.png

# flat timing of the assembled engine from both levels' sign-off netlists and parasitics, each
# partition copy by its path: worst slack per copy and across each boundary, at SS and FF in
# both modes, one corner a session. It reports and does not judge.
.PHONY: flat-dof_engine clock-tree-dof_engine
flat-dof_engine:
	$(call flat_timing,SS,func)
	$(call flat_timing,FF,func)
	$(call flat_timing,SS,shift)
	$(call flat_timing,FF,shift)
	cat $(addprefix $(FLAT_DIR)/,func_SS.rpt func_FF.rpt shift_SS.rpt shift_FF.rpt) > $(FLAT_DIR)/flat_timing.rpt
	(head -n 1 $(FLAT_DIR)/func_SS.csv; tail -q -n +2 $(addprefix $(FLAT_DIR)/,func_SS.csv func_FF.csv shift_SS.csv shift_FF.csv)) \
		> $(FLAT_DIR)/flat_timing.csv

# the engine's ports flat, every pixel, bus and scan port group at SS and FF in both modes, against the
# clock arrival that the integration notes state (the top's own registers' mean, which its sign-off
# reports); fails on a miss or on a reference away from the stated arrival
.PHONY: flat-ports-dof_engine port-terms-dof_engine
flat-ports-dof_engine:
	$(call flat_ports,SS,func)
	$(call flat_ports,FF,func)
	$(call flat_ports,SS,shift)
	$(call flat_ports,FF,shift)
	python3 scripts/check_flat_ports.py --report $(FLAT_INPUTS)/$(TOP_RUN)/report.json --dir $(FLAT_DIR) \
		2>&1 | tee $(FLAT_DIR)/check_flat_ports.log

# the worst path of each port group at SS setup and FF hold, flat and in the top's own timing, term by
# term, for the run records; it reports and does not judge. PORT_RUNS names the runs in its title.
PORT_RUNS ?= of this build
port-terms-dof_engine:
	$(call top_ports,SS,func)
	$(call top_ports,FF,func)
	python3 scripts/port_terms.py --flat-ss $(FLAT_DIR)/ports_func_SS.rpt --flat-ff $(FLAT_DIR)/ports_func_FF.rpt \
		--top-ss $(FLAT_DIR)/top_ports_func_SS.rpt --top-ff $(FLAT_DIR)/top_ports_func_FF.rpt \
		--out $(FLAT_DIR)/port_terms.rst --paths $(FLAT_DIR)/port_paths.txt --runs "$(PORT_RUNS)"

# the top's ports read from its hand-off set alone, as chip integration reads them: the netlist, the
# parasitics and the written constraints of each mode and corner, the partition's hand-off timing view
# and the kit's cell libraries, in the sign-off's timer. Fails unless every port group's worst setup
# and hold slack equals the top's own timing on the sign-off's database. Run after make handoff.
HANDOFF_PORTS_DIR = $(BUILD)/handoff-ports
HANDOFF_VIEW_LIB_SS = $(HANDOFF_DIR)/dof_stripe/dof_stripe_slow.lib
HANDOFF_VIEW_LIB_FF = $(HANDOFF_DIR)/dof_stripe/dof_stripe_fast.lib
define handoff_ports
	mkdir -p $(HANDOFF_PORTS_DIR)
	VIEW=handoff LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(HANDOFF_DIR)/dof_stripe/dof_stripe.lef" \
	LIB_FILES="$(call flat_libs,$(1)) $(HANDOFF_VIEW_LIB_$(1))" \
	NETLIST_FILE=$(HANDOFF_DIR)/dof_engine/dof_engine.v SPEF_FILE=$(HANDOFF_DIR)/dof_engine/dof_engine_$(1).spef \
	SDC_FILE=$(HANDOFF_DIR)/dof_engine/dof_engine_$(2)_$(1).sdc CORNER=$(1) MODE=$(2) \
	CSV_FILE=$(HANDOFF_PORTS_DIR)/handoff_ports_$(2)_$(1).csv REPORT_FILE=$(HANDOFF_PORTS_DIR)/handoff_ports_$(2)_$(1).rpt \
	openroad -exit -no_init -no_splash -threads 4 scripts/port_paths.tcl 2>&1 | tee $(HANDOFF_PORTS_DIR)/handoff_ports_$(2)_$(1).log
endef
.PHONY: handoff-ports-dof_engine flow-ports-dof_engine cell-trace-dof_engine
handoff-ports-dof_engine:
	test -f $(HANDOFF_DIR)/dof_engine/MANIFEST.rst || { echo "no hand-off set of dof_engine: run make handoff first"; exit 1; }
	$(call top_ports,SS,func)
	$(call top_ports,FF,func)
	$(call top_ports,SS,shift)
	$(call top_ports,FF,shift)
	$(call handoff_ports,SS,func)
	$(call handoff_ports,FF,func)
	$(call handoff_ports,SS,shift)
	$(call handoff_ports,FF,shift)
	python3 scripts/check_handoff_ports.py --top-dir $(FLAT_DIR) --handoff-dir $(HANDOFF_PORTS_DIR) \
		--out $(HANDOFF_PORTS_DIR)/handoff_ports.rst --runs "$(PORT_RUNS)" 2>&1 | tee $(HANDOFF_PORTS_DIR)/check_handoff_ports.log

# the layout flow's port margins: its own reading of the top's ports beside the sign-off's, for the
# run records; it reports and does not judge. Run after make signoff.
flow-ports-dof_engine:
	$(call flow_ports)
	$(call top_ports,SS,func)
	$(call top_ports,FF,func)
	python3 scripts/flow_margins.py --flow $(FLAT_DIR)/flow_ports.csv --top-ss $(FLAT_DIR)/top_ports_func_SS.csv \
		--top-ff $(FLAT_DIR)/top_ports_func_FF.csv --out $(FLAT_DIR)/flow_margins.rst --runs "$(PORT_RUNS)"

# the two port-path cells where the flat and the top's own timing differ most, traced in both: the
# delay calculation of each arc, the nets on its pins, and the two paths with pins, slews and loads,
# written as FLAT_DIR/*.trace.txt. It reports and does not judge. Run after make signoff.
TRACE_CELLS = rebuffer1317 _13536_ remap3694
TRACE_PATHS = pix_in_ready setup pix_out_ready hold
cell-trace-dof_engine: export TRACE_CELLS := $(TRACE_CELLS)
cell-trace-dof_engine: export TRACE_PATHS := $(TRACE_PATHS)
cell-trace-dof_engine:
	$(call flat_ports,SS,func)
	$(call flat_ports,FF,func)
	$(call top_ports,SS,func)
	$(call top_ports,FF,func)

# the partition's own slack on each port group at SS and FF, for a budget revision beside the flat
# slack of the same paths; it reports and does not judge
.PHONY: port-budgets-dof_stripe
port-budgets-dof_stripe:
	$(call port_budgets,SS)
	$(call port_budgets,FF)
	(head -n 1 $(FLAT_DIR)/port_budgets_SS.csv; tail -q -n +2 $(FLAT_DIR)/port_budgets_SS.csv $(FLAT_DIR)/port_budgets_FF.csv) \
		> $(FLAT_DIR)/port_budgets.csv

# insertion delay and skew of clk_pix over both levels, against the plan's limits; fails on a miss
clock-tree-dof_engine:
	$(call clock_tree_report)

# the top's static drop with each partition's power drawn along its supply pins, from the sign-off's
# layout, power and feed points, and then both levels' drops added, against the specification's shares
# Each is read twice: at the sign-off's power, and with the macros' power scaled by the clock's rise from
# 1.5 to 1.6 GHz, which covers the locked macro estimates scaled by that ratio.
IR_MACRO_SCALE = 1.6/1.5
SIGNOFF_DIR = $(BUILD)/signoff
.PHONY: ir-dof_engine ir-sum-dof_engine
ir-dof_engine:
	mkdir -p $(BUILD)/ir
	python3 scripts/partition_ir.py --def $(SIGNOFF_DIR)/$(TOP_RUN)/layout/final.def \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(PARTITION_ABSTRACT)/dof_stripe.lef \
		--sources signoff/dof_engine.power.toml --cells $(SIGNOFF_DIR)/$(TOP_RUN)/power/instances.tsv \
		--partition-report $(SIGNOFF_DIR)/dof_stripe/report.json --macro-scale $(IR_MACRO_SCALE) \
		--out $(BUILD)/ir/$(TOP_RUN) \
		2>&1 | tee $(BUILD)/ir/$(TOP_RUN).log
ir-sum-dof_engine: ir-dof_engine
	python3 scripts/ir_sum.py --top-pins $(BUILD)/ir/$(TOP_RUN)/pins.csv --partition $(SIGNOFF_DIR)/dof_stripe \
		--macro-scale $(IR_MACRO_SCALE) 2>&1 | tee $(BUILD)/ir/$(TOP_RUN)_sum.log

# what CI runs, and the sign-off: both levels rebuilt to GDS, the sign-off of each, then the own checks
.PHONY: test ci signoff release cases
test ci:
	scripts/ci.sh
signoff:
	scripts/signoff.sh
# the release bars of both levels, after make signoff in the same clean checkout
release:
	scripts/release.sh
cases:
	python3 model/gen_cases.py

# the surviving mutants of the sign-off's draw proved equal at their module's ports
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/prove_mutants.py --out $(BUILD)/mutants

# the top waits for the partition's views
$(addprefix $(PARTITION_ABSTRACT)/dof_stripe_,slow.lib fast.lib typical.lib): $(PARTITION_ABSTRACT)/dof_stripe.lef ;
$(BUILD)/dof_engine/floorplan.def: $(PARTITION_ABSTRACT)/dof_stripe.lef $(PARTITION_ABSTRACT)/dof_stripe_fast.lib

# a trial of the clk_pix trunk to the partition pins, before its latency budget is relied on
.PHONY: trunk-dof_engine
trunk-dof_engine: $(BUILD)/dof_engine/trunk_trial.rpt
$(BUILD)/dof_engine/trunk_trial.rpt: $(BUILD)/dof_engine/place.def
	$(call trunk_trial,$(call ORFS_RESULTS,dof_engine)/3_place.odb,constraints/dof_engine_func.sdc,$(SYNTH_EXTRA_LIBS_dof_engine)) 2>&1 | tee $@

# feed points of the top's supply for sign-off, from its power grid. The result is committed
# as signoff/dof_engine.power.toml, which the top's sign-off configuration includes. CI writes
# its copy elsewhere, since sign-off runs beside it read the committed file.
POWER_SOURCES = signoff/dof_engine.power.toml
.PHONY: sources-dof_engine
sources-dof_engine: $(BUILD)/dof_engine/floorplan.def scripts/bump_sources.tcl
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(PICTURE_LEFS_dof_engine)" DEF_FILE=$< \
	SOURCES_FILE=$(POWER_SOURCES) \
	openroad -exit -no_init -no_splash scripts/bump_sources.tcl > $(BUILD)/dof_engine/power_sources.log 2>&1
	test $$(grep -c '^sources\.' $(POWER_SOURCES)) -eq 2
