# setup timing of a saved stage at the slow corner, with the macro read paths
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

set memories [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set read_pins [get_pins -of_objects $memories -filter "direction == output"]
if {[llength $read_pins]} {
    puts "\nmacro read path"
    report_checks -path_delay max -through $read_pins -fields {slew cap fanout} -digits 1
}
puts "\nendpoints with negative setup slack: [sta::endpoint_violation_count max]"
