source [file join [file dirname [info script]] stripe_plan.tcl]

set plan [stripe_plan]
foreach slot [dict get $plan slots] {
    lassign $slot inst x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
}
puts "stripe macros: [llength [dict get $plan slots]] placed, pin gap [format {%.2f to %.2f} {*}[dict get $plan gap]] um"
