# The engine's ports at one corner and mode: worst setup and hold slack of each port group, with the
# worst path of each written out with its launch and capture clock paths, derates and common-path credit.
#
# VIEW = flat: the assembled engine, both netlists and every copy's parasitics (flat_design.tcl), with
#   the port reference at the mean arrival of the top's own registers that the top's sign-off reports.
# VIEW = top: the top alone, with the partitions as their timing views, as the top's sign-off reads it,
#   and the constraints as they stand.
# VIEW = flow: the layout flow's final database, extraction and written constraints, both corners at once.
# VIEW = handoff: only the files of the hand-off set (netlist, parasitics and written constraints of the
#   corner and mode) and the partition's timing view, as chip integration reads them.
# Writes CSV_FILE (one row a group and check, and a row for each clock's port reference where the
# session knows it) and REPORT_FILE (the paths).

foreach name {VIEW MODE CORNER CSV_FILE REPORT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(CORNER)

if {$view eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$view eq "top"} {
    # the routed database that the top's sign-off reads, in the sign-off's timer, so that each
    # endpoint's slack is the sign-off's own
    foreach name {LIB_FILES TOP_ODB TOP_SPEF SDC_FILE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
        foreach path $::env($name) { if {![file readable $path]} { error "$name: $path is missing" } }
    }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    with_output_to_variable units { report_units }
    if {![regexp {time 1ps} $units]} { error "the libraries do not time in ps, which the constraints assume" }
    read_db $::env(TOP_ODB)
    read_spef $::env(TOP_SPEF)
    set clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
    set partitions {}
    # the reference that the constraints took (the sign-off's helper, one corner loaded)
    namespace eval ::flat_reference { variable arrival {} }
    foreach clock {clk_pix clk_fab} {
        if {![info exists ::port_reference_ps($clock)]} { error "the constraints state no port reference of $clock" }
        set reference $::port_reference_ps($clock)
        dict set ::flat_reference::arrival $clock [list $reference "" $reference ""]
    }
} elseif {$view eq "handoff"} {
    foreach name {LEF_FILES LIB_FILES NETLIST_FILE SPEF_FILE SDC_FILE} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
        foreach path $::env($name) { if {![file readable $path]} { error "$name: $path is missing" } }
    }
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    with_output_to_variable units { report_units }
    if {![regexp {time 1ps} $units]} { error "the libraries do not time in ps, which the constraints assume" }
    read_verilog $::env(NETLIST_FILE)
    link_design dof_engine
    read_spef $::env(SPEF_FILE)
    read_sdc $::env(SDC_FILE)
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { error "the hand-off constraints leave [get_name $clock] ideal" }
    }
    set partitions {}
} elseif {$view eq "flow"} {
    # the layout flow's own reading of its final database: both corners in one session, its own
    # extraction, and the constraints as the flow wrote them (its port margins, and the reference
    # register's pin that a session with two corners takes); worst over both corners
    foreach name {SLOW_LIB_FILES FAST_LIB_FILES FLOW_ODB FLOW_SPEF FLOW_SDC} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
        foreach path $::env($name) { if {![file readable $path]} { error "$name: $path is missing" } }
    }
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
    read_db $::env(FLOW_ODB)
    read_spef $::env(FLOW_SPEF)
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    set partitions {}
} else {
    error "VIEW must be flat, top, handoff or flow, not $view"
}

# port groups: name, direction, ports. Every port of the engine's pixel, bus and scan interfaces.
set groups {
    pix_in        input  {pix_in_valid pix_in_data*}
    pix_in_ready  output {pix_in_ready}
    pix_out       output {pix_out_valid pix_out_data*}
    pix_out_ready input  {pix_out_ready}
    ahb_in        input  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    ahb_out       output {ahb_hrdata* ahb_hreadyout ahb_hresp}
    irq           output {irq}
    rst_fab_n     input  {rst_fab_n}
    scan_in       input  {scan_in*}
    scan_out      output {scan_out*}
    rst_pix_n     input  {rst_pix_n}
}

# the text of a report_checks, by way of a file, which both timers write alike
proc checks_text {args} {
    set scratch $::env(REPORT_FILE).part
    report_checks {*}$args > $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    file delete $scratch
    return $text
}

# {startpoint endpoint slack} of the worst path to each endpoint
proc worst_paths {args} {
    set text [checks_text {*}$args -group_path_count 100000000 -endpoint_path_count 1 -format summary -no_line_splits -digits 2]
    set paths {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?\d+\.\d+)$} $line -> from to slack]} {
            lappend paths [list $from $to $slack]
        } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
            puts $line
        } elseif {!([string trim $line] in {"" "No paths found."} || [regexp {^-+$} $line]
                    || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line])} {
            error "unparsed line in report_checks: $line"
        }
    }
    return $paths
}

# a pin or port by its name
proc object {name} {
    set found [get_pins -quiet $name]
    if {$found eq ""} { set found [get_ports -quiet $name] }
    if {$found eq ""} { error "$name is no pin or port" }
    return $found
}

array set side_of {setup max hold min}
set csv [open $::env(CSV_FILE) w]
puts $csv "view,mode,corner,group,direction,check,slack_ps,endpoints,failing,startpoint,endpoint"
set report [open $::env(REPORT_FILE) w]
puts $report "Port paths of dof_engine ($view), $mode mode, $corner corner"
# reference rows: the arrival that the delays count from, the sign-off's figure and the mean measured
# over the top's own registers in this session (flat only)
if {[namespace exists ::flat_reference]} {
    dict for {clock entry} $::flat_reference::arrival {
        lassign $entry reference stated mean count
        set line [format "Port reference of %s: %.2f ps at the ideal clock edge" $clock $reference]
        if {$stated ne ""} { append line [format "; the top's sign-off states %.2f ps" $stated] }
        if {$count ne ""} { append line [format "; the top's %d registers here %.2f ps" $count $mean] }
        puts $report $line
        set words [list $view $mode $corner reference:$clock "" "" [format %.2f $reference] $count ""]
        lappend words [expr {$stated eq "" ? "" : [format %.2f $stated]}] [format %.2f $mean]
        puts $csv [join $words ,]
    }
}
puts $report ""

foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "no port matches $patterns" }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {setup hold} {
        set paths [worst_paths -path_delay $side_of($check) $where $ports]
        if {![llength $paths]} {
            # the pixel reset has no hold requirement at its pin (a false path in the constraints)
            if {$group eq "rst_pix_n" && $check eq "hold"} continue
            error "$group: no $check path"
        }
        set worst [lindex [lsort -real -index 2 $paths] 0]
        lassign $worst from to slack
        set ends [llength [lsort -unique [lmap path $paths { lindex $path 1 }]]]
        set failing [llength [lsort -unique [lmap path $paths { if {[lindex $path 2] < 0} { lindex $path 1 } else continue }]]]
        puts $csv [join [list $view $mode $corner $group $direction $check $slack $ends $failing "\"$from\"" "\"$to\""] ,]
        puts $report "=== $group $check: worst $slack ps of $ends endpoints, $failing failing"
        if {$direction eq "input"} {
            set select [list -from $ports -to [object $to]]
        } else {
            set select [list -through [object $from] -to [object $to]]
        }
        dict set selects $group,$check $select
        set text [checks_text -path_delay $side_of($check) {*}$select -format full_clock_expanded -digits 2 -no_line_splits]
        puts $report $text
    }
}
close $csv
close $report

# TRACE_CELLS: the delay calculation of each named cell's arcs, with the nets on its pins, written
# beside REPORT_FILE as NAME.trace.txt, to compare a cell between views and timers
if {[info exists ::env(TRACE_CELLS)] && $::env(TRACE_CELLS) ne ""} {
    set ::env(TRACE_FILE) [file rootname $::env(REPORT_FILE)].trace.txt
    set trace [open $::env(TRACE_FILE) w]
    foreach name $::env(TRACE_CELLS) {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} { error "TRACE_CELLS: no cell $name" }
        puts $trace "=== $name ([get_property $cell ref_name]), $view, $mode, $corner"
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [concat $inputs $outputs] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set scratch $::env(TRACE_FILE).part
            report_net -digits 3 [get_full_name $net] > $scratch
            set handle [open $scratch]
            puts $trace [read $handle]
            close $handle
        }
        foreach from $inputs {
            foreach to $outputs {
                foreach side {max min} {
                    set scratch $::env(TRACE_FILE).part
                    report_dcalc -from $from -to $to -$side -digits 3 > $scratch
                    set handle [open $scratch]
                    puts $trace [read $handle]
                    close $handle
                }
            }
        }
        file delete -force $::env(TRACE_FILE).part
    }
    # TRACE_PATHS: "group check" pairs whose worst path is written again with pins, slews and loads
    if {[info exists ::env(TRACE_PATHS)]} {
        foreach {group check} $::env(TRACE_PATHS) {
            if {![dict exists $selects $group,$check]} { error "TRACE_PATHS: no $group $check path" }
            puts $trace "=== $group $check, $view, $mode, $corner"
            puts $trace [checks_text -path_delay $side_of($check) {*}[dict get $selects $group,$check] \
                -fields {input_pin slew cap fanout} -digits 3 -no_line_splits]
        }
    }
    close $trace
    puts "cell trace $view $mode $corner: written to $::env(TRACE_FILE)"
}
puts "port paths $view $mode $corner: written to $::env(CSV_FILE) and $::env(REPORT_FILE)"
