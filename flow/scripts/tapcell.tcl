tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows in the 10 um macro channels are too short for tapcell, so each gets a tap at its start.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} { set found 1; break }
        }
    }
    if {$found || [$box dx] < [$tap_master getWidth]} continue
    set tap [odb::dbInst_create $block $tap_master TAP_CHANNEL_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "tapcell: $added taps added in rows that tapcell left empty"
