# reset wires
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/scripts/engine_nets.tcl

# clock trunk and tree
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/engine_cts_pre.tcl
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_SL
export TRUNK_STEP = 200
export TRUNK_SPACING = 0.160
export TRUNK_MARGIN_OFFSET = 5
export CTS_ARGS = -repair_clock_nets -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
# the mean arrivals of release 1.3 at SS (591.8 ps and 153.3 ps), plus the flow's reading above the
# sign-off's at the trim. That reading follows the tree that the builder grew for the partition's views:
# 62.7 ps and 5.0 ps in run T30, 44.0 ps for clk_pix in run T35 on the partition of this commit.
export CLOCK_TRIM_TARGETS = clk_pix 635.8 clk_fab 158.3
# RVT buffers, as in the tree, so that a stage scales from SS to FF as the tree does; SLVT stages
# put clk_fab 6 ps late at FF where it met at SS (runs T33 and T34)
export TRIM_BUFFERS = BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export TRIM_ROOT_CELL = BUFx16f_ASAP7_75t_R
export TRIM_TOLERANCE = 2
export TRIM_MAX_BUFFERS = 12
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dof_engine_func.sdc

# repair margins
# the flow reads hold at FF on the port paths about 12 ps worse than the sign-off (run T9: -5.4 ps
# routed against +7.0 ps), so a hold margin on top of that only adds buffers that cost the same
# paths their setup at SS (u_split.rows_left, -8.7 ps in run T9 with +27 ps of hold left).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 0

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/engine_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_post.tcl
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_pre.tcl

# timing ECO on the routed database: margins over the sign-off, whose extraction reads the
# clock trunk a few ps a stage slower than the router's and port hold paths faster
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 0
