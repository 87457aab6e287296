# M3 straps and fewer M4 pads over the congested part of the logic band
# Each stack from an M5 strap down to a rail leaves an M4 pad (104 x 24 nm) on the rail, and with
# straps every 2.7 um and a rail every 0.27 um there is one every 0.27 um in each gcell column under
# a strap pair, where global routing overflowed (two in three of its over-full edges lay in such a
# column, with 4 to 22 horizontal tracks against 14 to 24 elsewhere). Within the columns that
# PDN_SPARSE_X gives (from and to, in um) and between the macro rows, an M3 strap as wide as the
# stacks' M3 pads (90 nm) runs under each M5 strap and joins every rail of its net, as the stacks'
# V2 cuts did; of the V3 and V4 cuts above, which carry the M4 pads, each strap keeps those of one
# rail of its net in PDN_SPARSE_KEEP, staggered from strap to strap. Dropping stacks alone feeds
# each rail only every PDN_SPARSE_KEEP x 2.7 um, which the rails' resistance does not allow: one in
# four already dropped there nearly as much as at the worst place of the die, and none over 25 um
# eight times as much. Rails shorter than 20 um, in the gaps between macro groups, are left alone,
# as are the stacks over the macros and elsewhere.
if {![info exists ::env(PDN_SPARSE_X)] || $::env(PDN_SPARSE_X) eq ""} { return }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[$block getDataBase] getTech]
set m3 [$tech findLayer M3]
lassign $::env(PDN_SPARSE_X) from_x to_x
set keep $::env(PDN_SPARSE_KEEP)
set x0 [expr {round($from_x * $dbu)}]
set x1 [expr {round($to_x * $dbu)}]

# the band: from the top of the far row to the bottom of the near row
set core [$block getCoreArea]
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
set y0 [$core yMin]
set y1 [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $mid} { set y0 [expr {max($y0, [$box yMax])}] }
    if {[$box yMin] > $mid} { set y1 [expr {min($y1, [$box yMin])}] }
}

# rails by row boundary, strap pairs by the M5 pitch and offset of stripe_pdn.tcl
set row [lindex [$block getRows] 0]
set row_y [lindex [$row getOrigin] 1]
set row_h [[$row getSite] getHeight]
set pitch [expr {round(2.7 * $dbu)}]
set strap_x [expr {[$core xMin] + round(0.3 * $dbu)}]
set min_rail [expr {round(20.0 * $dbu)}]

set added_straps 0
set added_cuts 0
set pads_kept 0
set pads_removed 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    set rails {}
    set vias [dict create]
    foreach sw [$net getSWires] {
        foreach box [$sw getWires] {
            if {[$box isVia]} {
                if {[$box getBlockVia] eq "NULL"} continue
                if {![regexp {^VIA(23|34|45)_} [[$box getBlockVia] getName] -> level]} continue
                lassign [$box getViaXY] x y
                if {$x < $x0 || $x > $x1 || $y <= $y0 || $y >= $y1} continue
                dict set vias [list $x $y] $level $box
                continue
            }
            set layer [[$box getTechLayer] getName]
            set type [$box getWireShapeType]
            # the M5 straps that cross the band within the columns
            if {$layer eq "M5" && $type eq "STRIPE" && [$box yMin] < $y0 && [$box yMax] > $y1} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {$x >= $x0 && $x <= $x1} { lappend straps $x }
            }
            # the rails of the band
            if {$layer eq "M2" && $type eq "FOLLOWPIN" && [$box dx] >= $min_rail} {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y > $y0 && $y < $y1} { lappend rails [list $y [$box xMin] [$box xMax]] }
            }
        }
    }
    foreach x [lsort -integer -unique $straps] {
        set pair [expr {($x - $strap_x) / $pitch}]
        set low {}
        set high {}
        foreach rail $rails {
            lassign $rail y lx ux
            if {$x < $lx || $x > $ux} continue
            set point [list $x $y]
            if {![dict exists $vias $point 23]} {
                # a V2 cut like the stacks' where the grid left none
                set via [$block findVia VIA23_1_3_36_36]
                if {$via eq "NULL"} { error "stripe pdn: no via VIA23_1_3_36_36" }
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr added_cuts
            }
            if {$low eq "" || $y < $low} { set low $y }
            if {$high eq "" || $y > $high} { set high $y }
            if {![dict exists $vias $point 34] && ![dict exists $vias $point 45]} continue
            if {($pair + (($y - $row_y) / $row_h) / 2) % $keep} {
                foreach level {34 45} {
                    if {[dict exists $vias $point $level]} { odb::dbSBox_destroy [dict get $vias $point $level] }
                }
                incr pads_removed
            } else {
                incr pads_kept
            }
        }
        if {$low eq ""} continue
        # as wide as the V2 pads' M3 (90 x 28 nm), from the lowest to the highest rail
        odb::dbSBox_create $swire $m3 [expr {$x - 45}] [expr {$low - 14}] [expr {$x + 45}] [expr {$high + 14}] STRIPE
        incr added_straps
    }
}
puts [format "stripe pdn: x %.1f to %.1f um, band y %.2f to %.2f um: %d M3 straps, %d V2 cuts added, M4 pads of %d stacks kept (one in %d), %d removed" \
    $from_x $to_x [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $added_straps $added_cuts $pads_kept $keep $pads_removed]
