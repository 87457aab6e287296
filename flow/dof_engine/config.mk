export DESIGN_NAME = dof_engine
export DESIGN_NICKNAME = dof_engine
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/asap7.mk
export ASAP7_USE_VT

# synthesis
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/dof_engine/synth/dof_engine.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dof_engine_func.sdc

# the routed partition as a hardened block
PARTITION = $(BUILD_ROOT)/dof_stripe/views
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(PARTITION)/dof_stripe.lef
export ADDITIONAL_GDS = $(PARTITION)/dof_stripe.gds
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(PARTITION)/dof_stripe_slow.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/dof_stripe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/dof_stripe_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(PARTITION)/dof_stripe_typical.lib

# floorplan
# two rows of four partitions face a 30 um spine, with 10 um channels between them,
# 12 um margins at the ends and 5 um above and below.
PARTITION_SIZE := $(shell awk '/^ *SIZE / { print $$2, $$4; exit }' $(PARTITION)/dof_stripe.lef 2>/dev/null)
export ENGINE_CHANNEL = 10
export ENGINE_SPINE = 30
export ENGINE_END_MARGIN = 12
export ENGINE_EDGE_MARGIN = 5
DIE_WIDTH = $(shell echo "$(PARTITION_SIZE)" | awk '{ printf "%.3f", 2 * $(ENGINE_END_MARGIN) + 4 * $$1 + 3 * $(ENGINE_CHANNEL) }')
DIE_HEIGHT = $(shell echo "$(PARTITION_SIZE)" | awk '{ printf "%.3f", 2 * $(ENGINE_EDGE_MARGIN) + 2 * $$2 + $(ENGINE_SPINE) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(DIE_WIDTH) $(DIE_HEIGHT)" | awk '{ printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08 }')
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/engine_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage*
export SCAN_ENABLE = scan_en

# partitions, taps and power grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/engine_partitions.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/engine_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
# the pixel ports' reset synchronizers beside their pins, the output FIFO in the spine's last 60 um
# and the register block in its first 60 um
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/engine_ports.tcl
export PORT_REGION_WIDTH = 60
export FABRIC_REGION_WIDTH = 60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
# rst_pix_n repeaters along the spine, built ahead of the first repair
export RESET_BUFFER = BUFx16f_ASAP7_75t_SL
export RESET_STEP = 150
export SCAN_CHAINS = clk_pix:8 clk_pix:9 clk_pix:10 clk_fab:11

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
include $(PROJECT_ROOT)/flow/dof_engine/route.mk
