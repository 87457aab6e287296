# reset synchronizer under its pin
# the release of rst_pix_n has 0.16 ns from the pin to the synchronizer. Left to the placer, the
# synchronizer went 80 um aside in the logic band, behind nine buffers and 0.30 ns of wire (run P30),
# so both stages are fixed before global placement at the band's top edge under the pin, where the
# clock root also stands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set band_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set band_top [expr {max($band_top, [[$inst getBBox] yMin])}] }
}
set pin [[lindex [[$block findBTerm rst_pix_n] getBPins] 0] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {$band_top - round($::env(RESET_SYNC_DROP) * $dbu)}]

set x $pin_x
foreach stage {stage1 stage0} {
    set inst [$block findInst "u_reset_sync.${stage}\$_DFF_PN0_"]
    if {$inst eq "NULL"} { error "stripe reset: no register u_reset_sync.$stage" }
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || [$box yMax] > $band_top} continue
        set gap [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
    }
    if {$best eq ""} { error "stripe reset: no row under rst_pix_n" }
    set row [lindex $best 1]
    set origin [lindex [$row getOrigin] 0]
    set pitch [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + (($x - $origin) / $pitch) * $pitch}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x - [[$inst getMaster] getWidth] - round(1.0 * $dbu)}]
}
puts [format "stripe reset: u_reset_sync fixed under rst_pix_n at x %.2f um, %.1f um below the band's top" \
    [expr {$pin_x / double($dbu)}] $::env(RESET_SYNC_DROP)]
