# inputs and the AHB-Lite port are on the left edge around the spine, with clk_pix at the
# lower-left corner. pix_out_* and scan_out are on the right edge around the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set layer [[ord::get_db_tech] findLayer M4]
set tracks [[$block findTrackGrid $layer] getGridY]
set pitch [expr {4 * ([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set spine [expr {($die_ly + $die_uy) / 2.0}]

set left {}
set right {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_pix"} continue
    if {[string match pix_out_* $name] || [string match scan_out* $name]} { lappend right $name } else { lappend left $name }
}

proc snap {y tracks dbu} {
    set want [expr {round($y * $dbu)}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    expr {($first + round(($want - $first) / double($step)) * $step) / double($dbu)}
}

foreach {side names x} [list left [lsort -dictionary $left] $die_lx right [lsort -dictionary $right] $die_ux] {
    set y [snap [expr {$spine - ([llength $names] - 1) * $pitch / 2.0}] $tracks $dbu]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.384 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}
place_pin -pin_name clk_pix -layer M4 -location [list $die_lx [snap [expr {$die_ly + 2.0}] $tracks $dbu]] -pin_size {0.384 0.024} -force_to_die_boundary
puts "engine pins: [llength $left] left, [llength $right] right, clk_pix at the lower-left corner"
