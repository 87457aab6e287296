# every partition pin is on M5 along the spine edge (the top edge here; the mirrored row turns it
# towards the spine too). clk_pix sits at the centre of the near row's gap, in_* and the other inputs
# to its left, out_* and the other outputs to its right.
source [file join [file dirname [info script]] stripe_plan.tcl]

set plan [stripe_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set layer [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $layer] getGridX]

set left {}
set right {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_pix"} continue
    if {[string match in_* $name]} {
        lappend left $name
    } elseif {[string match out_* $name]} {
        lappend right $name
    } elseif {[$bterm getIoType] eq "INPUT"} {
        lappend left $name
    } else {
        lappend right $name
    }
}
set left [lsort -dictionary -decreasing $left]
set right [lsort -dictionary $right]

lassign [dict get $plan gap] gap_lx gap_ux
set centre [expr {($gap_lx + $gap_ux) / 2.0}]
set half [expr {($gap_ux - $gap_lx) / 2.0 - 1.0}]
set most [tcl::mathfunc::max [llength $left] [llength $right]]
set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set step [expr {int($half / ($most + 1) / $track_pitch)}]
if {$step < 2} { error "stripe_pins: [llength $left] and [llength $right] pins do not fit a gap of [format %.1f [expr {2 * $half}]] um" }
set step [expr {min($step, 4)}]

proc on_track {x tracks dbu} {
    set want [expr {round($x * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks { if {abs($track - $want) < abs($best - $want)} { set best $track } }
    return [expr {$best / double($dbu)}]
}

set pitch [expr {$step * $track_pitch}]
set x0 [on_track $centre $tracks $dbu]
place_pin -pin_name clk_pix -layer M5 -location [list $x0 $die_uy] -pin_size {0.024 0.384} -force_to_die_boundary
set k 1
foreach name $left {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x0 - $k * $pitch}] $die_uy] -pin_size {0.024 0.384} -force_to_die_boundary
    incr k
}
set k 1
foreach name $right {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x0 + $k * $pitch}] $die_uy] -pin_size {0.024 0.384} -force_to_die_boundary
    incr k
}
puts "stripe pins: [llength $left] left and [llength $right] right of clk_pix at [format %.3f $x0] um, every $step M5 tracks"
