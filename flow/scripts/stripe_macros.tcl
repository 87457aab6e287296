source [file join [file dirname [info script]] stripe_plan.tcl]

set plan [stripe_plan]

# pin edges clear of the M5 straps
# an M5 strap pair (2.7 um pitch, 0.3 um offset, 0.312 um wide, as the grid builds it) over a
# memory's pin edge drops its M4 vias onto the memory's supply stripes 32 nm from the ends of the
# signal wires at the pins, against the 40 nm of M4.S.2. Each macro moves by whole sites until its
# pin edge lies at least 0.25 um from both straps.
set block [ord::get_db_block]
set strap_origin [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron]) + 0.3}]
set site 0.054
set shifted 0
foreach slot [dict get $plan slots] {
    lassign $slot inst x y orientation
    set width [expr {[[$inst getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
    set pin_edge [expr {$orientation eq "MY" ? $x + $width : $x}]
    set best 0.0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13} {
        set phase [expr {fmod($pin_edge + $step * $site - $strap_origin + 27.0, 2.7)}]
        if {$phase >= 0.562 && $phase <= 2.45} { set best [expr {$step * $site}]; break }
    }
    if {$best != 0.0} { incr shifted }
    set x [expr {round(($x + $best) * 1000.0) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}
puts "stripe macros: $shifted moved clear of the M5 straps"
puts "stripe macros: [llength [dict get $plan slots]] placed, pin gap [format {%.2f to %.2f} {*}[dict get $plan gap]] um"

# pin channels
# every channel that macro pins face is kept free of logic: the placer otherwise fills the
# channels, and global routing overflows there, where only M5 and M6 pass over the macros.
# the blockages are soft, since the channel rows keep their taps and end caps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
set channels {}
foreach slot [dict get $plan slots] {
    lassign $slot inst x y orientation
    set box [$inst getBBox]
    if {$orientation eq "MY"} {
        set edge [list [$box xMax] [expr {[$box xMax] + $channel}]]
    } else {
        set edge [list [expr {[$box xMin] - $channel}] [$box xMin]]
    }
    set key [list {*}$edge [$box yMin] [$box yMax]]
    if {[lsearch -exact $channels $key] < 0} { lappend channels $key }
}

# gaps between the backs of neighbouring groups
# no pin faces them, and logic placed there (row select cells and their buffers) can only reach
# the band through the gap's own tracks, which overflowed at its mouth.
set rows [dict create]
foreach slot [dict get $plan slots] {
    set box [[lindex $slot 0] getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set gaps 0
dict for {y boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        set space [expr {[lindex $right 0] - [lindex $left 1]}]
        if {$space > 0 && $space < $channel} {
            lappend channels [list [lindex $left 1] [lindex $right 0] $y [expr {min([lindex $left 2], [lindex $right 2])}]]
            incr gaps
        }
    }
}

set core [$block getCoreArea]
foreach key $channels {
    lassign $key lx ux ly uy
    set lx [expr {max($lx, [$core xMin])}]
    set ux [expr {min($ux, [$core xMax])}]
    if {$ux > $lx} { [odb::dbBlockage_create $block $lx $ly $ux $uy] setSoft }
}
puts "stripe macros: [expr {[llength $channels] - $gaps}] pin channels and $gaps gaps kept free of cells"
