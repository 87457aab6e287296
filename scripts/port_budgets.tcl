# the partition's own slack on each port group, from its sign-off netlist and parasitics at one
# corner: worst setup and hold from the inputs of a group to the registers and from the registers to
# the outputs of a group, with the constraints of the given mode. A budget revision reads these beside
# the flat slack on the same paths.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN)
read_spef $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set groups {
    in_stream {in_valid in_data* in_sof in_eol in_eof}
    cfg_max_rings {cfg_max_rings*}
    out_ready {out_ready}
    in_ready {in_ready}
    out_stream {out_valid out_data* out_x* out_y* out_eof status_busy}
}
set out [open $::env(CSV_FILE) w]
puts $out "corner,group,direction,setup_ps,hold_ps"
foreach {group names} $groups {
    set ports [get_ports $names]
    set direction [get_property [lindex $ports 0] direction]
    if {$direction eq "input"} {
        set setup_path [find_timing_paths -from $ports -path_delay max]
        set hold_path [find_timing_paths -from $ports -path_delay min]
    } else {
        set setup_path [find_timing_paths -to $ports -path_delay max]
        set hold_path [find_timing_paths -to $ports -path_delay min]
    }
    if {![llength $setup_path] || ![llength $hold_path]} { error "port budgets: no path for $group" }
    set setup_ps [get_property [lindex $setup_path 0] slack]
    set hold_ps [get_property [lindex $hold_path 0] slack]
    puts $out [format "%s,%s,%s,%.2f,%.2f" $::env(CORNER) $group $direction $setup_ps $hold_ps]
    puts [format "port budgets %s %-14s %-6s setup %8.2f ps  hold %8.2f ps" $::env(CORNER) $group $direction $setup_ps $hold_ps]
}
close $out
