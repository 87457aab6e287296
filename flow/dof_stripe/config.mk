export DESIGN_NAME = dof_stripe
export DESIGN_NICKNAME = dof_stripe
export PLATFORM = asap7

include $(PROJECT_ROOT)/flow/asap7.mk
export ASAP7_USE_VT

# synthesis
export SYNTH_NETLIST_FILES = $(BUILD_ROOT)/dof_stripe/synth/dof_stripe.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/dof_stripe_func.sdc

# libraries and corners
export ADDITIONAL_LEFS = $(MEMORY_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# floorplan
# the outline is release 1.3's, where the core held the macros and the synthesized cells at 62% and
# its width was that of the macro rows. The shape hook checks that this netlist starts within 1% of it.
export STRIPE_DIE = 261.080 223.570
export CORE_UTILIZATION = 62
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_shape.tcl
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage*
export SCAN_ENABLE = scan_en

# macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_CHANNEL = 10
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_pdn.tcl
# over the band above banks 2 to 4 (x = 50 to 110 um), where global routing overflowed in the gcell
# columns under the M5 strap pairs, an M3 strap joins each M5 strap to every rail of its net and
# only one stack in eight keeps its V3 and V4 cuts and their M4 pads (stripe_pdn_sparse.tcl).
# Dropping stacks alone feeds each rail only every 8 x 2.7 um, which the rails do not allow.
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_pdn_sparse.tcl
export PDN_SPARSE_X = 50 110
export PDN_SPARSE_KEEP = 8

# placement
export PLACE_DENSITY = 0.45
# the reset synchronizer at the band's top under rst_pix_n
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/stripe_reset.tcl
export RESET_SYNC_DROP = 2.2
# the placer swells cells wherever its own route estimate passes 80% of the tracks, not 100%.
# At 100% the band above the middle of the far row ended global routing up to 250 gcell edges over.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/place_repair.tcl
export SCAN_CHAINS = clk_pix:0 clk_pix:1 clk_pix:2 clk_pix:3

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
include $(PROJECT_ROOT)/flow/dof_stripe/route.mk
