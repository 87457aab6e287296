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
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/scripts/cts_post.tcl
export FLOW_SDC = $(PROJECT_ROOT)/constraints/dof_engine_func.sdc

# repair margins
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/engine_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/grt_post.tcl
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/final_pre.tcl

# timing ECO on the routed database: margins over the sign-off, whose extraction reads the
# clock trunk about 15 ps slower than the router's
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 10
