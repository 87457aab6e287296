# where CLOCK_TRIM_TARGETS is set, each clock's mean arrival is trimmed to its target
if {[info exists ::env(CLOCK_TRIM_TARGETS)]} {
    source [file join [file dirname [info script]] clock_trim.tcl]
}

# setup and hold repair against the built tree
# the port budgets count from the registers' mean clock arrival, so the constraints are read
# again once the tree stands. The flow has dropped SDC_FILE by now, so it comes as FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] vt_cap.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_clock_skew
