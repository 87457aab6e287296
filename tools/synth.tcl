# synthesis of one level with gatesyn
# usage: gatesyn tools/synth.tcl  (settings come from the environment that tools.mk exports)

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synthesis needs $name" }
    return $default
}

set top [setting DESIGN_NAME]
set out_dir [setting SYNTH_OUT]
set report_dir [setting SYNTH_REPORTS]
file mkdir $out_dir $report_dir

set_thread_count [setting NUM_CORES 8]

# libraries
# the first library sets the units (ps, fF). The memories come last because they are in ns.
foreach lib [setting SYNTH_LIB_FILES] { read_liberty $lib }
read_lef -tech [setting TECH_LEF]
foreach lef [setting SYNTH_LEF_FILES] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]

# design
set rtl_options [list -top $top -ignore_assertions]
foreach parameter [setting SYNTH_PARAMETERS none] {
    if {$parameter ne "none"} { lappend rtl_options -parameter $parameter }
}
# a hardened partition stays an instance, timed by its own view where one is read
foreach module [setting SYNTH_BLACKBOXES none] {
    if {$module ne "none"} { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL_FILES]

# registers keep the names and polarity of the source, for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT high] -stages $out_dir/stages

# results
write_netlist $out_dir/$top.v
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cell_usage.txt
report_design_area > $report_dir/area.txt
report_checks -path_count 20 > $report_dir/checks.txt
report_estimate > $report_dir/estimate.txt
report_memories > $report_dir/memories.txt
write_register_record $out_dir/$top.registers.tsv
