# insertion delay and skew of clk_pix on the flat engine, each figure against the specification's limit
source [file join [file dirname [info script]] flat_design.tcl]

set clock clk_pix
set clock_pin clk_pix
if {[get_clocks -quiet $clock] eq ""} { error "$::env(SDC_FILE) creates no clock $clock" }

# limits in ps
proc limit {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}
set insertion_limit [limit INSERTION_LIMIT 650]
set partition_skew_limit [limit PARTITION_SKEW_LIMIT 60]
set engine_skew_limit [limit ENGINE_SKEW_LIMIT 120]
set pin_window_limit [limit PIN_WINDOW_LIMIT 40]
lassign [limit PIN_LATENCY_RANGE {350 380}] pin_earliest pin_latest

# arrivals are taken midway between early and late, as the sign-off takes latency, so the 5% derates are not counted as skew.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "no rising arrival of $::clock at [get_full_name $pin]"
        }
    }
    expr {($early + $late) / 2.0}
}

proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# sinks
if {[llength [all_registers -fall_clock $clock -clock_pins]]} { error "falling-edge registers on $clock are not measured" }
set sinks {}
foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend sinks [list $name [scope $name] $cell [arrival $pin]]
}
if {![llength $sinks]} { error "$clock reaches no register" }

set latency [open $::env(LATENCY_FILE) w]
puts $latency "pin,scope,cell,latency_ps"
foreach sink [lsort -real -decreasing -index 3 $sinks] {
    lassign $sink name key cell time
    puts $latency [format {"%s",%s,%s,%.2f} $name $key $cell $time]
}
close $latency

foreach key [concat $partitions top] { set times($key) {} }
foreach sink $sinks { lappend times([lindex $sink 1]) [lindex $sink 3] }
foreach key [concat $partitions top] {
    if {![llength $times($key)]} { error "$clock reaches no register in $key" }
}

# partition clock pins
foreach copy $partitions {
    set pin [get_pins -quiet $copy/$clock_pin]
    if {$pin eq ""} { error "$copy has no pin $clock_pin" }
    set pin_time($copy) [arrival $pin]
    if {$pin_time($copy) > [tcl::mathfunc::min {*}$times($copy)]} {
        error "$copy/$clock_pin is reached after the registers behind it"
    }
}

# table of the copies
set macro_count [llength [lsearch -all -glob -index 2 $sinks fakeram*]]
puts ""
puts "$clock on $::env(DESIGN) at $::env(CORNER): [llength $sinks] flip-flop and macro clock pins, $macro_count of them on macros"
puts "latencies in ps, midway between early and late arrival"
puts ""
puts [format "%-10s %6s %8s %8s %8s %8s %8s" scope sinks pin earliest latest skew mean]
foreach key [concat $partitions top] {
    set pin_text [expr {[info exists pin_time($key)] ? [format %.1f $pin_time($key)] : "-"}]
    puts [format "%-10s %6d %8s %8.1f %8.1f %8.1f %8.1f" $key [llength $times($key)] $pin_text \
        [tcl::mathfunc::min {*}$times($key)] [tcl::mathfunc::max {*}$times($key)] [spread $times($key)] [mean $times($key)]]
}

# figures against limits
set misses 0
proc judge {figure value limit met} {
    if {!$met} { incr ::misses }
    puts [format "%-42s %20s %12s  %s" $figure $value $limit [expr {$met ? "met" : "MISSED"}]]
}
puts ""
puts [format "%-42s %20s %12s  %s" figure value limit result]

set worst [lindex [lsort -real -decreasing -index 3 $sinks] 0]
set insertion [lindex $worst 3]
judge "insertion delay" [format %.1f $insertion] $insertion_limit [expr {$insertion <= $insertion_limit}]
puts "  latest sink: [lindex $worst 0]"

foreach copy $partitions {
    set skew [spread $times($copy)]
    judge "skew in $copy" [format %.1f $skew] $partition_skew_limit [expr {$skew <= $partition_skew_limit}]
}

set all_times [lmap sink $sinks { lindex $sink 3 }]
set engine_skew [spread $all_times]
judge "skew across the engine" [format %.1f $engine_skew] $engine_skew_limit [expr {$engine_skew <= $engine_skew_limit}]

set pin_times [lmap copy $partitions { set pin_time($copy) }]
set window [spread $pin_times]
judge "window of the $clock_pin pins" [format %.1f $window] $pin_window_limit [expr {$window <= $pin_window_limit}]
set earliest [tcl::mathfunc::min {*}$pin_times]
set latest [tcl::mathfunc::max {*}$pin_times]
judge "latency at the $clock_pin pins" [format "%.1f to %.1f" $earliest $latest] "$pin_earliest to $pin_latest" \
    [expr {$earliest >= $pin_earliest && $latest <= $pin_latest}]

set partition_times [concat {*}[lmap copy $partitions { set times($copy) }]]
set top_mean [mean $times(top)]
set partition_mean [mean $partition_times]
puts [format "%-42s %20.1f %12s" "mean arrival at the top's registers" $top_mean none]
puts [format "%-42s %20.1f %12s" "mean arrival at the partitions' registers" $partition_mean none]
puts [format "%-42s %20.1f %12s" "top minus partitions" [expr {$top_mean - $partition_mean}] none]

puts ""
if {$misses} {
    puts "CLOCK TREE FAIL: $misses figures miss their limits"
    exit 1
}
puts "CLOCK TREE PASS"
