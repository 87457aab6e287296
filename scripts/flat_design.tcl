# the assembled engine flat at one corner, with both netlists, every copy's parasitics and the top's constraints
foreach name {LIB_FILES TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    foreach path $::env($name) {
        if {![file readable $path]} { error "$name: $path is missing" }
    }
}

# libraries
foreach lib $::env(LIB_FILES) { read_liberty $lib }
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} { error "the libraries do not time in ps, which the constraints assume" }

# netlists
# the partition is linked from its own netlist, so that every register of the engine is timed.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} { error "$::env(DESIGN) does not link from its netlists and libraries" }

set partitions [lsort -dictionary [lmap cell [get_cells -quiet * -filter "ref_name == $::env(PARTITION)"] { get_full_name $cell }]]
if {![llength $partitions]} { error "$::env(DESIGN) holds no copy of $::env(PARTITION)" }
foreach name $partitions {
    if {![get_property [get_cells $name] is_hierarchical]} { error "$name is linked as a leaf cell, not from its netlist" }
    if {![llength [get_cells -quiet $name/*]]} { error "$name is linked to an empty module" }
}
puts "flat: $::env(DESIGN) with [llength $partitions] copies of $::env(PARTITION) ([join $partitions {, }])"

# the copy that holds a pin, or top
proc scope {pin} {
    set head [lindex [split $pin /] 0]
    if {$head in $::partitions} { return $head }
    return top
}

# parasitics
# the partition's SPEF is read once for each copy. Its port nets are summed with the top's part of the same nets.
proc read_parasitics {partitions} {
    read_spef $::env(TOP_SPEF)
    foreach name $partitions { read_spef -path $name $::env(PARTITION_SPEF) }
}
read_parasitics $partitions

# constraints
# at_mean_arrival in the constraints measures the registers' clock arrival only once clock_tree_built is set.
set clock_tree_built 1
# Port budgets count from the mean clock arrival of the top's own registers, which the top's sign-off
# reports and the integration notes state. The flat netlist holds every partition's registers too, so
# the constraints take that figure from ::port_arrival instead of measuring it here.
# FLAT_REFERENCE_OFFSET_PS moves it, only to show that the port check fails on a wrong reference.
foreach name {PORT_REPORT MODE CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set offset 0.0
if {[info exists ::env(FLAT_REFERENCE_OFFSET_PS)] && $::env(FLAT_REFERENCE_OFFSET_PS) ne ""} {
    set offset $::env(FLAT_REFERENCE_OFFSET_PS)
}
set stated [exec python3 [file join [file dirname [info script]] port_arrival.py] \
    --report $::env(PORT_REPORT) --mode $::env(MODE) --corner $::env(CORNER)]
foreach {clock value} $stated {
    set ::port_arrival($clock) [expr {$value + $offset}]
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# the reference against the flat layout: the mean arrival of the top's own registers, measured here
# as the sign-off's helper measures each register (midway between early and late arrival).
# ::flat_reference holds {clock {reference stated mean registers}} in ps.
namespace eval ::flat_reference { variable arrival {} }
if {[info commands ::clock_arrival::sinks] eq ""} { error "the constraints did not load the sign-off's arrival helper" }
foreach {clock value} $stated {
    set sinks [::clock_arrival::sinks $clock]
    if {[dict size $sinks] != 1} { error "$clock: one corner must be loaded, found [dict size $sinks]" }
    set sum 0.0
    set count 0
    dict for {pin time} [lindex $sinks 1] {
        if {[scope [get_full_name $pin]] ne "top"} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "no register of the top's own is clocked by $clock" }
    set mean [expr {$sum / $count}]
    dict set ::flat_reference::arrival $clock [list $::port_arrival($clock) $value $mean $count]
    puts [format "flat reference of %s: %.2f ps; the top's sign-off states %.2f ps; the top's %d registers here %.2f ps" \
        $clock $::port_arrival($clock) $value $count $mean]
}
# the SPEF is read again because those arrival queries fix each net's reduced model, which a later set_load misses.
read_parasitics $partitions

# annotation
# only loaded nets need parasitics. Unused outputs, such as an adder's carry or a macro's spare read bits, have none.
proc load_count {name} {
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { error "the annotation report names $name, which is no pin or port" }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq ""} { return 0 }
    with_output_to_variable text { report_net [get_full_name $net] }
    if {![regexp {Number of loads: (\d+)} $text -> loads]} { error "no load count for net [get_full_name $net]" }
    return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
array set listed {whole {} partial {}}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section whole
        set found(whole) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        set found(partial) $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> pin]} {
        lappend listed($section) $pin
    } elseif {[string trim $line] ne ""} {
        error "unexpected line in the annotation report: $line"
    }
}
foreach section {whole partial} {
    if {![info exists found($section)] || $found($section) != [llength $listed($section)]} {
        error "the annotation report does not list its $section drivers"
    }
}
set bare {}
foreach pin [concat $listed(whole) $listed(partial)] {
    if {[load_count $pin] > 0} { lappend bare $pin }
}
set annotation_note "$found(whole) drivers without parasitics, $found(partial) in part, [llength $bare] of them loaded"
puts "flat: $annotation_note"
if {[llength $bare]} {
    foreach pin [lrange $bare 0 19] { puts "flat: no parasitics on the loaded net of $pin" }
    error "[llength $bare] loaded nets are not annotated by $::env(TOP_SPEF) and $::env(PARTITION_SPEF)"
}
