# clock tree
# the tree is held to 40 ps of skew, within the 60 ps that the partition has, so that the
# port registers stay close to the mean arrival that their budgets count from. SLVT buffers and a
# 60 ps slew aim take the insertion delay from 320 ps (LVT, 38 ps) to about 240 ps at SS.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_pre.tcl
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_DROP = 4.8
export VT_CAP_KEEP_CLOCK = 1
export CTS_ARGS = -repair_clock_nets -max_skew 40 -max_slew 60 \
	-buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dof_stripe_func.sdc

# repair margins
# the hold margin covers the few ps that flat timing of the engine reads worse than the block alone.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15

# global and detailed route
# the tree's trunks go on M5 and M6, which leaves M4 to the row select and puts the horizontal
# runs on the layer of least resistance.
export MIN_CLK_ROUTING_LAYER = M5
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_post.tcl
export SKIP_REPORT_METRICS = 1
