# the core is as wide as the far row of macros needs with 3 um between groups, and as tall as
# CORE_UTILIZATION asks for the macros and the synthesized cells.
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
set far [expr {($rows + 1) / 2}]
set groups [expr {($far + 1) / 2}]
set core_width [expr {$far * $width + $groups * $channel + ($groups - 1) * 3.0}]
set core_height [expr {$area / ($::env(CORE_UTILIZATION) / 100.0) / $core_width}]
set band [expr {$core_height - 2 * $height}]
set aspect [expr {$core_height / $core_width}]
puts [format "stripe shape: %.0f um2 of cells and macros, core %.1f x %.1f um, logic band %.1f um, aspect %.2f" \
    $area $core_width $core_height $band $aspect]
if {$band < 20.0 || $aspect > 1.5 || $aspect < 1 / 1.5} { error "stripe shape: no legal core for this netlist" }
set ::env(CORE_ASPECT_RATIO) $aspect
