# clk_pix trunk
# placed buffers carry clk_pix from its pin at the lower-left corner up the left margin, along the
# spine and through a balanced tree to one node for each column of partitions. A column node drives
# the clock pins of its two partitions and the spine registers nearest to it; the tree builder then
# grows only these column nets (and clk_fab), so it balances the spine registers against the
# partitions' own insertion delay and leaves the trunk as built.
set block [ord::get_db_block]
set db [ord::get_db]
set ::trunk_dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $::env(TRUNK_BUFFER)]
if {$master eq "NULL"} { error "engine trunk: no cell $::env(TRUNK_BUFFER)" }
set step $::env(TRUNK_STEP)
set clock_net [[$block findBTerm clk_pix] getNet]

# spaced wires on M6 and M7
# the sign-off's extraction rules hold one width per layer and read a wider wire at that width's
# resistance, so the trunk keeps the minimum width and takes its speed from spacing. At 0.160 um
# a neighbour couples about a fifth as much as at the minimum spacing; from 0.240 um on, global
# routing no longer puts the trunk on M6 and M7.
set spacing $::env(TRUNK_SPACING)
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing [list M6 $spacing M7 $spacing]

proc ::trunk_buffer {block master name x y} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::trunk_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# a chain of repeaters along a path of corner points, evenly spaced at most step um apart. With
# first set, one stands at the path's start; with last set, one stands at its end.
proc ::trunk_chain {block master step from_net name points first last} {
    set legs {}
    set length 0.0
    for {set index 0} {$index + 3 < [llength $points]} {incr index 2} {
        lassign [lrange $points $index [expr {$index + 3}]] x0 y0 x1 y1
        set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / double($step) - 1e-6)))}]
    set net $from_net
    for {set index [expr {$first ? 0 : 1}]} {$index <= ($last ? $count : $count - 1)} {incr index} {
        set at [expr {$length * $index / double($count)}]
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 start size
            if {$at <= $start + $size + 1e-6} break
        }
        set share [expr {$size > 0 ? ($at - $start) / $size : 1.0}]
        set x [expr {$x0 + ($x1 - $x0) * $share}]
        set y [expr {$y0 + ($y1 - $y0) * $share}]
        set inst [::trunk_buffer $block $master ${name}_$index $x $y]
        [$inst findITerm A] connect $net
        set net [::trunk_net $block ${name}_${index}_out]
        [$inst findITerm Y] connect $net
        lappend ::trunk_nets $net
        lappend ::trunk_insts $inst
    }
    return $net
}

# partition clock pins, grouped by column
set columns {}
set pin_y {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dof_stripe"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}]
    dict lappend columns [format %.1f $x] $iterm
    lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::trunk_dbu}]
}
if {[dict size $columns] != 4 || [llength $pin_y] != 8} {
    error "engine trunk: expected 8 partition clock pins in 4 columns, found [llength $pin_y] in [dict size $columns]"
}
set pin_mean_y [expr {[tcl::mathop::+ {*}$pin_y] / 8.0}]

# the spine run lies midway between two M8 straps. Under a strap every M5 strap has a via stack
# with M6 and M7 pads, around which a spaced wire would jog every 5.4 um. The narrow gap within
# a pair of straps is passed over.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getDX] < 100 * $::trunk_dbu} continue
            lappend straps [list [expr {[$box yMin] / double($::trunk_dbu)}] [expr {[$box yMax] / double($::trunk_dbu)}]]
        }
    }
}
set best_gap {}
set previous_top {}
foreach strap [lsort -real -index 0 -unique $straps] {
    lassign $strap bottom top
    if {$previous_top ne "" && $bottom - $previous_top > 2.0} {
        set middle [expr {($bottom + $previous_top) / 2.0}]
        if {$best_gap eq "" || abs($middle - $pin_mean_y) < abs($best_gap - $pin_mean_y)} { set best_gap $middle }
    }
    if {$previous_top eq "" || $top > $previous_top} { set previous_top $top }
}
if {$best_gap eq ""} { error "engine trunk: no gap between M8 straps near the spine" }
set spine_y $best_gap

set column_x [lsort -real [dict keys $columns]]
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set middle_x [expr {($left_x + $right_x) / 2.0}]

# root beside the port, then one evenly spaced chain up the left margin and along the spine to the middle
set ::trunk_nets {}
set ::trunk_insts {}
set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($::trunk_dbu)}]
set port_y [expr {[$port_box yMin] / double($::trunk_dbu)}]
set margin_x [expr {$port_x + $::env(TRUNK_MARGIN_OFFSET)}]
set root [::trunk_buffer $block $master clk_pix_trunk_root $margin_x [expr {$port_y + 1.0}]]
[$root findITerm A] connect $clock_net
set net [::trunk_net $block clk_pix_trunk_root_out]
[$root findITerm Y] connect $net
lappend ::trunk_nets $net
lappend ::trunk_insts $root
set net [::trunk_chain $block $master $step $net clk_pix_trunk_spine \
    [list $margin_x $port_y $margin_x $spine_y $middle_x $spine_y] 0 0]

# balanced branches: middle to halves, halves to columns
# each branch starts with a buffer of its own at the fork, so that no buffer drives two branches
set half_nets {}
foreach {side x} [list left $left_x right $right_x] {
    lappend half_nets [::trunk_chain $block $master $step $net clk_pix_trunk_$side [list $middle_x $spine_y $x $spine_y] 1 0]
}
set column_nets {}
foreach index {0 1 2 3} {
    set x [lindex $column_x $index]
    set from [lindex $half_nets [expr {$index / 2}]]
    set from_x [expr {$index < 2 ? $left_x : $right_x}]
    set net [::trunk_chain $block $master $step $from clk_pix_trunk_column$index [list $from_x $spine_y $x $spine_y] 1 1]
    # the last buffer of each chain is the column node; its net is grown by the tree builder
    set ::trunk_nets [lrange $::trunk_nets 0 end-1]
    $net rename clk_pix_column$index
    lappend column_nets $net
}

# every other clk_pix sink moves to the column node nearest to it
set moved 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::trunk_dbu}]
    set best 0
    foreach index {1 2 3} {
        if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $best])} { set best $index }
    }
    $iterm disconnect
    $iterm connect [lindex $column_nets $best]
    incr moved
}

foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
source [file join [file dirname [file dirname [file dirname [info script]]]] tools net_layers.tcl]
keep_on_layers [lmap net $::trunk_nets { $net getName }] M6-M7
foreach inst $::trunk_insts {
    set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
puts [format "engine trunk: %d buffers, %d spaced nets, %d sinks on 4 column nodes, spine at %.2f um" \
    [llength $::trunk_insts] [llength $::trunk_nets] $moved $spine_y]

# the tree builder grows the column nets, clk_fab and the nets behind the clock gates
set grown [lmap net $column_nets { $net getName }]
set fabric_net [[$block findBTerm clk_fab] getNet]
lappend grown [$fabric_net getName]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend grown [$gated getName] }
}
set ::env(CTS_ARGS) [concat [list -clk_nets $grown] $::env(CTS_ARGS)]
puts "engine trunk: tree builder arguments $::env(CTS_ARGS)"
