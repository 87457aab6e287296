# rst_pix_n repeaters
# rst_pix_n must reach the reset synchronizers of all eight partitions within one clk_pix period of its
# pin on the left edge. Left to the resizer it became a chain of about 30 small buffers (0.65 ns to
# the far column), so it is built here as repeaters along the spine like the clock trunk, with a tap
# at each partition column, and the resizer is kept off it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(RESET_BUFFER)]
if {$master eq "NULL"} { error "engine reset: no cell $::env(RESET_BUFFER)" }
set step $::env(RESET_STEP)

proc ::reset_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::reset_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::reset_dbu}]
}
set ::reset_dbu $dbu

# the buffers that placement put on the net, the port's own too, are taken out, and their loads join
# the port net. The first repeater stands at the pin in place of the port buffer.
set net [[$block findBTerm rst_pix_n] getNet]
set pending [list $net]
set sinks {}
set removed 0
while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { lappend pending $out }
            incr removed
        } else {
            lappend sinks $iterm
        }
    }
    if {$current ne $net} { odb::dbNet_destroy $current }
}
foreach iterm $sinks { $iterm connect $net }
set port_box [[lindex [[$block findBTerm rst_pix_n] getBPins] 0] getBBox]
set start_x [expr {[$port_box xMax] / double($dbu) + 1.0}]
set start_y [expr {[$port_box yMin] / double($dbu)}]

# sinks by partition column, the top's own sinks to the nearest column
set columns {}
set placed {}
foreach iterm $sinks {
    lassign [::reset_center $iterm] x y
    if {[[[$iterm getInst] getMaster] getName] eq "dof_stripe"} { dict set columns [format %.1f $x] $y }
    lappend placed [list $iterm $x $y]
}
if {[dict size $columns] != 4} { error "engine reset: expected partition pins in 4 columns, found [dict size $columns]" }
set column_x [lsort -real [dict keys $columns]]
set spine_y [expr {[tcl::mathop::+ {*}[dict values $columns]] / 4.0}]

# one chain from the pin to the last column, a tap net at each column
set ::reset_insts {}
set taps {}
set x0 $start_x
set y0 $start_y
proc ::reset_repeater {block master index x y from} {
    set inst [odb::dbInst_create $block $master rst_pix_repeater_$index]
    $inst setLocation [expr {round($x * $::reset_dbu)}] [expr {round($y * $::reset_dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    set net [odb::dbNet_create $block rst_pix_repeated_$index]
    [$inst findITerm Y] connect $net
    lappend ::reset_insts $inst
    return $net
}
set from [::reset_repeater $block $master 0 $start_x $start_y $net]
set index 1
foreach x $column_x {
    set length [expr {abs($x - $x0) + abs($spine_y - $y0)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set x_at [expr {$x0 + ($x - $x0) * $stage / double($count)}]
        set y_at [expr {$y0 + ($spine_y - $y0) * $stage / double($count)}]
        set from [::reset_repeater $block $master $index $x_at $y_at $from]
        incr index
    }
    lappend taps $from
    set x0 $x
    set y0 $spine_y
}

# every sink to the tap of its column
set moved 0
foreach sink $placed {
    lassign $sink iterm x y
    set best 0
    foreach column {1 2 3} {
        if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $best])} { set best $column }
    }
    $iterm disconnect
    $iterm connect [lindex $taps $best]
    incr moved
}

foreach inst $::reset_insts { set_dont_touch [get_cells [$inst getName]] }
set_dont_touch [get_nets [list [$net getName] rst_pix_repeated_*]]
puts [format "engine reset: %d buffers of placement removed, %d repeaters from (%.1f, %.1f) along the spine at %.2f um, %d sinks on 4 column taps" \
    $removed $index $start_x $start_y $spine_y $moved]
