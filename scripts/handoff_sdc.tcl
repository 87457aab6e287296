foreach name {LIB_FILES NETLIST_FILE SPEF_FILE DESIGN SDC_FILE OUT_FILE} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}

foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

# the constraints call the sign-off's budget procedures, which count from the built tree's mean
# arrival; the written SDC holds their result as plain commands
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_FILE)
