# row-bank read path of a saved partition stage at the slow corner: the worst setup slack from the
# macros and from the bank select, with the clock arrivals of both ends. With PROPAGATED set, the
# built tree is timed, else the clock is ideal.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
if {[info exists ::env(PROPAGATED)]} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
if {[info exists ::env(PROPAGATED)]} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set capture [get_cells -hierarchical {u_row_banks.rd_data*}]
set select [get_cells -hierarchical {u_row_banks.lane_select*}]

puts [format "read path: %d macros, %d capture registers" [llength $macros] [llength $capture]]
report_worst_slack -max
report_checks -path_delay max -through $read_pins -format end -group_path_count 5
report_checks -path_delay max -through $read_pins -fields {slew cap fanout} -digits 1
if {[llength $select]} {
    report_checks -path_delay max -from $select -to $capture -fields {slew cap fanout} -digits 1
}
