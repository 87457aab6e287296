# worst slack of the flat engine by partition copy and across each copy's boundary, at one corner and mode
source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)

# {startpoint endpoint slack} of the worst path to each endpoint
proc worst_paths {args} {
    with_output_to_variable text {
        report_checks {*}$args -group_path_count 100000000 -endpoint_path_count 1 -format summary -no_line_splits -digits 2
    }
    set paths {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?\d+\.\d+)$} $line -> from to slack]} {
            lappend paths [list $from $to $slack]
        } elseif {[regexp {^\[WARNING } $line]} {
            puts $line
        } elseif {!([string trim $line] in {"" "No paths found."} || [regexp {^-+$} $line]
                    || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line])} {
            error "unparsed line in report_checks: $line"
        }
    }
    return $paths
}

# worst path and endpoint counts of paths {startpoint endpoint slack key}, by key
proc tally {paths} {
    set table {}
    foreach path $paths {
        lassign $path from to slack key
        dict set table $key ends $to 1
        if {![dict exists $table $key worst] || $slack < [lindex [dict get $table $key worst] 2]} {
            dict set table $key worst $path
        }
        if {$slack < 0} { dict set table $key failing $to 1 }
    }
    return $table
}

proc row {key check entry} {
    lassign [dict get $entry worst] from to slack
    set failing [expr {[dict exists $entry failing] ? [dict size [dict get $entry failing]] : 0}]
    list $key $check $slack [dict size [dict get $entry ends]] $failing $from $to
}

array set side_of {setup max hold min}
set rows {}

# slack of every endpoint, by copy
foreach check {setup hold} {
    set paths [worst_paths -path_delay $side_of($check)]
    set table [tally [lmap path $paths { linsert $path end [scope [lindex $path 1]] }]]

    with_output_to_variable text { report_worst_slack -$side_of($check) -digits 2 }
    if {![regexp {worst slack \S+ (-?\d+\.\d+)} $text -> design_worst]} { error "unparsed worst slack: $text" }
    set listed_worst [tcl::mathfunc::min {*}[lmap path $paths { lindex $path 2 }]]
    if {abs($listed_worst - $design_worst) > 0.011 + 1e-6 * abs($design_worst)} {
        error "$check: the endpoints' worst slack $listed_worst is not the design's $design_worst"
    }

    foreach key [concat $partitions top] {
        if {![dict exists $table $key]} { error "$check: no timed endpoint in $key" }
        lappend rows [row $key $check [dict get $table $key]]
    }

    set failing {}
    foreach path $paths {
        lassign $path from to slack
        if {$slack < 0 && (![dict exists $failing $to] || $slack < [lindex [dict get $failing $to] 2])} { dict set failing $to $path }
    }
    set failing_paths($check) [lsort -real -index 2 [dict values $failing]]
}

# paths across each copy's boundary
# a path that leaves a copy and comes back, or passes through one, is named by the way it goes.
proc boundary {from to} {
    set start [scope $from]
    set end [scope $to]
    if {$start ne $end} { return "$start -> $end" }
    if {$start eq "top"} { return "top -> $::copy -> top" }
    return "$start -> top -> $start"
}

foreach check {setup hold} {
    set paths {}
    foreach copy $partitions {
        foreach direction {input output} {
            set through [worst_paths -path_delay $side_of($check) -through [get_pins $copy/* -filter "direction == $direction"]]
            if {![llength $through]} { error "$check: no timed path through the ${direction}s of $copy" }
            foreach path $through { lappend paths [linsert $path end [boundary {*}[lrange $path 0 1]]] }
        }
    }
    set table [tally $paths]
    foreach key [lsort -dictionary [dict keys $table]] {
        lappend rows [row $key $check [dict get $table $key]]
    }
}

# reports
set csv [open $::env(CSV_FILE) w]
puts $csv "mode,corner,scope,check,slack_ps,endpoints,failing,startpoint,endpoint"
foreach row $rows {
    lassign $row key check slack ends failing from to
    puts $csv [join [list $mode $corner $key $check $slack $ends $failing "\"$from\"" "\"$to\""] ,]
}
close $csv

set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of $::env(DESIGN), $mode mode, $corner corner"
puts $report ""
puts $report "Parasitics: $::env(TOP_SPEF) and, for each copy, $::env(PARTITION_SPEF)"
puts $report "Annotation: $annotation_note"
puts $report "Slacks are in ps. Setup includes recovery and maximum delays, hold includes removal and minimum delays."
puts $report ""
puts $report [format "%-10s %10s %9s %9s %10s %9s %9s" scope setup failing endpoints hold failing endpoints]
foreach key [concat $partitions top] {
    set line [format %-10s $key]
    foreach check {setup hold} {
        set row [lsearch -exact -inline -index 0 [lsearch -exact -all -inline -index 1 $rows $check] $key]
        append line [format " %10.2f %9d %9d" [lindex $row 2] [lindex $row 4] [lindex $row 3]]
    }
    puts $report $line
}
puts $report ""
puts $report [format "%-24s %-5s %10s  %s" "scope or boundary" check slack "startpoint -> endpoint"]
foreach row $rows {
    lassign $row key check slack ends failing from to
    puts $report [format "%-24s %-5s %10.2f  %s -> %s" $key $check $slack $from $to]
}
foreach check {setup hold} {
    set count [llength $failing_paths($check)]
    if {!$count} continue
    puts $report ""
    puts $report "Failing $check endpoints: $count[expr {$count > 100 ? ", the worst 100 listed" : ""}]"
    foreach path [lrange $failing_paths($check) 0 99] {
        lassign $path from to slack
        puts $report [format "%10.2f  %s -> %s" $slack $from $to]
    }
}
close $report

set worst [dict create]
foreach row $rows {
    lassign $row key check slack
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 1]} { dict set worst $check [list $key $slack] }
}
puts [format "flat timing $mode $corner: worst setup %.2f ps (%s), worst hold %.2f ps (%s)" \
    [lindex [dict get $worst setup] 1] [lindex [dict get $worst setup] 0] \
    [lindex [dict get $worst hold] 1] [lindex [dict get $worst hold] 0]]
