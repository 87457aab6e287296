# A level's constraints of one mode, written out as plain SDC at one corner, for its hand-off set: the
# final netlist and the parasitics of that corner are loaded, so that each port delay that counts from
# the mean clock arrival holds the number of this corner.
foreach name {LEF_FILES LIB_FILES NETLIST_FILE SPEF_FILE DESIGN SDC_FILE OUT_FILE} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}

# the netlist is read onto the technology and the cells' abstracts, as the sign-off reads it
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)

# the constraints call the sign-off's budget procedures, which count from the built tree's mean
# arrival; the written SDC holds their result as plain commands, and the log the mean of each clock
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_FILE)
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info exists ::port_reference_ps($name)]} {
    puts [format "port reference of %s: %.3f ps, the number that the port delays count from" $name $::port_reference_ps($name)]
  } else {
    puts [format "mean clock arrival of %s: %.3f ps" $name [mean_clock_arrival $name]]
  }
}
