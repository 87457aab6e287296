# The outline is held at release 1.3's, so that the grade drops into its place in the engine. Its
# width is that of the far row of macros with 3 um between groups, and its height is the one that
# CORE_UTILIZATION gave release 1.3's netlist. The starting utilization of this netlist is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set rows 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master getName] eq "fakeram_256x128"} {
        incr rows
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
    }
}
set channel $::env(MACRO_CHANNEL)
set margin $::env(CORE_MARGIN)
set far [expr {($rows + 1) / 2}]
set groups [expr {($far + 1) / 2}]
set core_width [expr {$far * $width + $groups * $channel + ($groups - 1) * 3.0}]

lassign $::env(STRIPE_DIE) die_width die_height
if {abs($die_width - 2 * $margin - $core_width) > 0.001} {
    error [format "stripe shape: the macro rows need a core %.3f um wide, the held outline gives %.3f" \
        $core_width [expr {$die_width - 2 * $margin}]]
}
set core_height [expr {$die_height - 2 * $margin}]
set band [expr {$core_height - 2 * $height}]
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
puts [format "stripe shape: %.0f um2 of cells and macros, core %.2f x %.2f um, logic band %.1f um, utilization %.1f%%" \
    $area $core_width $core_height $band $utilization]
if {$band < 20.0 || abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} { error "stripe shape: no legal core for this netlist" }

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]"
unset ::env(CORE_UTILIZATION)
