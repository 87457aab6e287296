# Timing ECO on the routed database, before the fill cells, with laypnr's repair_routed_timing:
# repair on extracted parasitics, route the changes, extract again, and undo rounds that lose.
# Run by the stock makefile's "run" target, so that the design loads with its corners and
# libraries as in every stage. Reads 5_2_route.odb and 5_route.sdc, writes 5_route.odb with the
# fill cells placed, as the stock fill step does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the stage's routing layers and adjustments, which the database does not keep
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# the margins cover the difference between this extraction and the sign-off's
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $route_args -all_gains

puts "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
