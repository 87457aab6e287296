# geometry of the partition floorplan, shared by the pin and macro scripts.
# row macros stand in two rows of facing pairs (MY then R0, pins towards a shared channel).
# the near row is split at its centre by a gap that holds the partition pins and the tile macro.

proc stripe_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_lx [expr {[$core xMin] / double($dbu)}]
    set core_ly [expr {[$core yMin] / double($dbu)}]
    set core_ux [expr {[$core xMax] / double($dbu)}]
    set core_uy [expr {[$core yMax] / double($dbu)}]
    set channel $::env(MACRO_CHANNEL)

    set rows {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "fakeram_256x128"} { lappend rows $inst }
        if {$master eq "fakeram7_256x32"} { lappend tiles $inst }
    }
    if {[llength $rows] == 0 || [llength $tiles] != 1} {
        error "stripe_plan: found [llength $rows] row macros and [llength $tiles] tile macros"
    }
    set rows [lmap pair [lsort -dictionary -index 0 [lmap inst $rows { list [$inst getName] $inst }]] { lindex $pair 1 }]
    set row_master [[lindex $rows 0] getMaster]
    set width [expr {[$row_master getWidth] / double($dbu)}]
    set height [expr {[$row_master getHeight] / double($dbu)}]
    set tile_width [expr {[[[lindex $tiles 0] getMaster] getWidth] / double($dbu)}]

    # far row: facing pairs, and a last macro that faces a channel of its own
    set far_count [expr {([llength $rows] + 1) / 2}]
    set near_count [expr {[llength $rows] - $far_count}]
    set far_groups {}
    for {set i 0} {$i + 1 < $far_count} {incr i 2} { lappend far_groups pair }
    if {$far_count % 2} { lappend far_groups single }
    set used 0.0
    foreach group $far_groups {
        set used [expr {$used + ($group eq "pair" ? 2 * $width + $channel : $width + $channel)}]
    }
    set gap [expr {($core_ux - $core_lx - $used) / ([llength $far_groups] - 1)}]
    if {$gap < 2.0} { error "stripe_plan: the far row needs [format %.1f [expr {$used + 2.0 * ([llength $far_groups] - 1)}]] um, the core is [format %.1f [expr {$core_ux - $core_lx}]] um wide" }

    set far_places {}
    set x $core_lx
    foreach group $far_groups {
        lappend far_places [list $x $core_ly MY]
        if {$group eq "pair"} {
            lappend far_places [list [expr {$x + $width + $channel}] $core_ly R0]
            set x [expr {$x + 2 * $width + $channel + $gap}]
        }
    }

    # near row: pairs from both ends, and a single macro on each side of the centre gap facing into it
    set near_y [expr {$core_uy - $height}]
    set pairs_per_side [expr {$near_count / 4}]
    set singles [expr {$near_count - 4 * $pairs_per_side}]
    if {$singles != 2} { error "stripe_plan: $near_count near row macros do not split into pairs and two singles" }
    set near_places {}
    set x $core_lx
    for {set p 0} {$p < $pairs_per_side} {incr p} {
        lappend near_places [list $x $near_y MY]
        lappend near_places [list [expr {$x + $width + $channel}] $near_y R0]
        set x [expr {$x + 2 * $width + $channel + $gap}]
    }
    lappend near_places [list $x $near_y MY]
    set gap_lx [expr {$x + $width}]
    set x [expr {$core_ux - $width}]
    for {set p 0} {$p < $pairs_per_side} {incr p} {
        lappend near_places [list $x $near_y R0]
        lappend near_places [list [expr {$x - $width - $channel}] $near_y MY]
        set x [expr {$x - 2 * $width - $channel - $gap}]
    }
    lappend near_places [list $x $near_y R0]
    set gap_ux $x

    # banks in a serpentine: 0 to 10 from left to right along the far row, then on from the right
    # end of the near row to its left end. Synthesis builds each lane's row select from AND-OR
    # cells over three neighbouring bank numbers, so banks that are neighbours in number must be
    # neighbours on the die, or their read data crosses the band to meet.
    set places [concat [lsort -real -index 0 $far_places] [lsort -real -decreasing -index 0 $near_places]]
    set slots {}
    foreach inst $rows place $places {
        lappend slots [list $inst {*}$place]
    }

    # the tile macro faces the left single across a shared channel, below the in_* pins
    set tile_x [expr {$gap_lx + $channel}]
    lappend slots [list [lindex $tiles 0] $tile_x $near_y R0]

    return [dict create slots $slots gap [list $gap_lx $gap_ux] tile_right [expr {$tile_x + $tile_width}] \
        core [list $core_lx $core_ly $core_ux $core_uy]]
}
