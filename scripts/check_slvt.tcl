#!/usr/bin/env tclsh
# SLVT share of the standard cells of one level, from a DEF or a Verilog netlist.
# physical cells (taps, fillers, decaps) and macros are not counted.
set limit 28.0
if {[llength $argv] != 1} { puts stderr "usage: check_slvt.tcl DEF_OR_NETLIST"; exit 2 }
set path [lindex $argv 0]
set channel [open $path]
set text [read $channel]
close $channel

set cells 0
set slvt 0
if {[string match *.def $path]} {
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} { puts stderr "check_slvt: $path has no COMPONENTS section"; exit 1 }
    set lines [split [string range $text $start $end] "\n"]
    set pattern {^\s*-\s+\S+\s+(\S+)}
} else {
    set lines [split $text "\n"]
    set pattern {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(}
}
foreach line $lines {
    if {![regexp $pattern $line -> master]} continue
    if {![string match *_ASAP7_75t_* $master]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
if {$cells == 0} { puts stderr "check_slvt: no standard cells found in $path"; exit 1 }
set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT share: %d of %d cells, %.1f%% (limit %.0f%%) in %s" $slvt $cells $share $limit $path]
if {$share > $limit} { puts "FAIL: SLVT share over the limit"; exit 1 }
puts "PASS"
