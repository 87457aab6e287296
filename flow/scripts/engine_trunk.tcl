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

# wide wires on M6 and M7
# the layers allow widths of 0.032 um and then 0.160 um, so the trunk takes 0.160 um.
create_ndr -name clock_trunk -width {M6 0.160 M7 0.160} -spacing {M6 0.080 M7 0.080}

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

# a chain of repeaters from one node to another, in steps of at most step um
proc ::trunk_chain {block master step from_net name x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / double($step))))}]
    set net $from_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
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
set spine_y [expr {[tcl::mathop::+ {*}$pin_y] / 8.0}]
set column_x [lsort -real [dict keys $columns]]
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set middle_x [expr {($left_x + $right_x) / 2.0}]

# root beside the port, then up the left margin and along the spine to the middle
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
set net [::trunk_chain $block $master $step $net clk_pix_trunk_up $margin_x $port_y $margin_x $spine_y]
set net [::trunk_chain $block $master $step $net clk_pix_trunk_spine $margin_x $spine_y $middle_x $spine_y]

# balanced branches: middle to halves, halves to columns
set half_nets {}
foreach {side x} [list left $left_x right $right_x] {
    lappend half_nets [::trunk_chain $block $master $step $net clk_pix_trunk_$side $middle_x $spine_y $x $spine_y]
}
set column_nets {}
foreach index {0 1 2 3} {
    set x [lindex $column_x $index]
    set from [lindex $half_nets [expr {$index / 2}]]
    set from_x [expr {$index < 2 ? $left_x : $right_x}]
    set net [::trunk_chain $block $master $step $from clk_pix_trunk_column$index $from_x $spine_y $x $spine_y]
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
puts [format "engine trunk: %d buffers, %d wide nets, %d sinks on 4 column nodes, spine at %.2f um" \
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
