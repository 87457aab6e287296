# slack of a routed database on the flow's own extraction, at the corner that TIMING_CORNER names
# Each corner is read in a session of its own, as the sign-off reads it. With both corners loaded the
# port delays cannot count from the mean clock arrival, and the constraints fall back to a reference
# register, whose arrival scales otherwise between the corners than the port registers' own.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# the level's own constraints in their sign-off branch, so that the ports are timed against the
# sign-off's budgets and not the layout's tighter ones; the port reference needs the built tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
