# stripe s sits in column s/2, the even stripes in the lower row at R0 and the odd ones in the
# upper row at MX, so every partition's pin edge faces the spine and the pin order is the same.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]

set stripes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dof_stripe"} { lappend stripes [list [$inst getName] $inst] }
}
if {[llength $stripes] != 8} { error "engine_partitions: found [llength $stripes] partitions, not 8" }
set stripes [lsort -dictionary -index 0 $stripes]

set master [[lindex $stripes 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set lower_y [expr {$die_ly + $::env(ENGINE_EDGE_MARGIN)}]
set upper_y [expr {$lower_y + $height + $::env(ENGINE_SPINE)}]

set index 0
foreach entry $stripes {
    set inst [lindex $entry 1]
    set column [expr {$index / 2}]
    set x [expr {$die_lx + $::env(ENGINE_END_MARGIN) + $column * ($width + $::env(ENGINE_CHANNEL))}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation MX
    }
    $inst setPlacementStatus LOCKED
    incr index
}
puts [format "engine partitions: 8 placed, spine from %.2f to %.2f um" [expr {$lower_y + $height}] $upper_y]
