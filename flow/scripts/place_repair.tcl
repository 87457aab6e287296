# setup repair once the cells are legal; hold repair waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source [file join [file dirname [info script]] vt_cap.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
report_wns
report_tns
