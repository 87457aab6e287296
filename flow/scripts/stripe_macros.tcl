source [file join [file dirname [info script]] stripe_plan.tcl]

set plan [stripe_plan]

# pin edges clear of the M5 straps
# an M5 strap pair (2.7 um pitch, 0.3 um offset, 0.312 um wide, as the grid builds it) over a
# memory's pin edge drops its M4 vias onto the memory's supply stripes 32 nm from the ends of the
# signal wires at the pins, against the 40 nm of M4.S.2. Each macro moves by whole sites until its
# pin edge lies at least 0.25 um from both straps. Two macros that face each other across a channel
# move together, so that the channel keeps its width, and every group keeps 1 um from the next.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strap_origin [expr {$core_lx + 0.3}]
set site 0.054
set min_space 1.0
set channel $::env(MACRO_CHANNEL)

proc clear_of_straps {edge origin} {
    set phase [expr {fmod($edge - $origin + 27.0, 2.7)}]
    return [expr {$phase >= 0.562 && $phase <= 2.45}]
}

# groups: a MY macro with the R0 macro across its channel, or a macro alone
set slots [dict get $plan slots]
set taken {}
set groups {}
foreach slot [concat [lsearch -all -inline -exact -index 3 $slots MY] [lsearch -all -inline -not -exact -index 3 $slots MY]] {
    lassign $slot inst x y orientation
    if {[lsearch -exact $taken $inst] >= 0} continue
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set members [list $slot]
    if {$orientation eq "MY"} {
        foreach other $slots {
            lassign $other other_inst other_x other_y other_orientation
            if {$other_orientation eq "R0" && abs($other_y - $y) < 0.001 && abs($other_x - ($x + $width + $channel)) < 0.001} {
                lappend members $other
                lappend taken $other_inst
            }
        }
    }
    lappend taken $inst
    set lx 1e9
    set ux -1e9
    set edges {}
    foreach member $members {
        lassign $member member_inst member_x member_y member_orientation
        set member_width [expr {[[$member_inst getMaster] getWidth] / double($dbu)}]
        set lx [expr {min($lx, $member_x)}]
        set ux [expr {max($ux, $member_x + $member_width)}]
        lappend edges [expr {$member_orientation eq "MY" ? $member_x + $member_width : $member_x}]
    }
    lappend groups [list $y $lx $ux $edges $members]
}

set shifted 0
foreach row_y [lsort -real -unique [lmap group $groups { lindex $group 0 }]] {
    set row [lsort -real -index 1 [lsearch -all -inline -real -index 0 $groups $row_y]]
    set previous_ux ""
    foreach group $row next [lrange $row 1 end] {
        lassign $group y lx ux edges members
        set lowest [expr {$previous_ux eq "" ? $core_lx : $previous_ux + $min_space}]
        set highest [expr {$next eq "" ? $core_ux : [lindex $next 1] - $min_space}]
        set best ""
        for {set i 0} {$i <= 60} {incr i} {
            set step [expr {($i + 1) / 2 * ($i % 2 ? 1 : -1)}]
            set shift [expr {$step * $site}]
            if {$lx + $shift < $lowest - 0.0005 || $ux + $shift > $highest + 0.0005} continue
            set clear 1
            foreach edge $edges { if {![clear_of_straps [expr {$edge + $shift}] $strap_origin]} { set clear 0 } }
            if {$clear} { set best $shift; break }
        }
        if {$best eq ""} { error "stripe macros: no site step clears the M5 straps for [lmap member $members { [lindex $member 0] getName }]" }
        if {$best != 0.0} { incr shifted [llength $members] }
        foreach member $members {
            lassign $member inst x y orientation
            set x [expr {round(($x + $best) * 1000.0) / 1000.0}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
            $inst setPlacementStatus LOCKED
        }
        set previous_ux [expr {$ux + $best}]
    }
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
