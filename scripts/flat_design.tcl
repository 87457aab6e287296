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
# the constraints are read from a copy in which the port reference is the top's own registers' mean
# arrival (flat_reference.tcl), sourced right after the sign-off's arrival helper, which it follows.
set helper_line {source /opt/signoff/sdc.tcl}
set handle [open $::env(SDC_FILE)]
set lines [split [read $handle] \n]
close $handle
set at [lsearch -all -exact $lines $helper_line]
if {[llength $at] != 1} { error "$::env(SDC_FILE) sources the arrival helper [llength $at] times, not once" }
set lines [linsert $lines [expr {[lindex $at 0] + 1}] "source [file normalize [file join [file dirname [info script]] flat_reference.tcl]]"]
if {![info exists ::env(FLAT_SDC_COPY)] || $::env(FLAT_SDC_COPY) eq ""} { error "FLAT_SDC_COPY is not set" }
set handle [open $::env(FLAT_SDC_COPY) w]
puts -nonewline $handle [join $lines \n]
close $handle
read_sdc $::env(FLAT_SDC_COPY)
foreach clock {clk_pix clk_fab} {
    if {![dict exists $::flat_reference::arrival $clock]} { error "the constraints set no port reference for $clock" }
}
set_propagated_clock [all_clocks]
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
