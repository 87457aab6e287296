# each chain takes a vertical strip of its clock's flops, down the left half and back up the right,
# so that it starts and ends near the scan pins on the spine edge.
# ASAP7's SDFH has QN only, so every flop inverts the shifted data.
set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    return [$bterm getNet]
}

# the net behind an input port buffer, if the flow put one there
proc input_load_net {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach out [[[lindex $loads 0] getInst] getITerms] {
            if {[$out isOutputSignal]} { return [$out getNet] }
        }
    }
    return $net
}

# the net that feeds a scan output, behind an output port buffer, with its tie cell taken off
proc output_source_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} { set net [$input getNet] }
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { error "scan_stitch: [$net getName] is driven by [[$iterm getInst] getName], not a tie" }
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# a place for a cell of master inside the core, as near to the pin of bterm as the core allows
proc beside_pin {block bterm master} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    list $x $y
}

set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock bit
    dict lappend chains $clock $bit
}

set total 0
dict for {clock bits} $chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [centre $inst] x y
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < [llength $bits]} { error "scan_stitch: $clock has [llength $flops] scan flops for [llength $bits] chains" }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $bits]
    for {set c 0} {$c < $count} {incr c} {
        set first [expr {$c * [llength $flops] / $count}]
        set last [expr {($c + 1) * [llength $flops] / $count - 1}]
        set strip [lrange $flops $first $last]
        set middle [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $middle end]]
        set order [concat $down $up]

        set bit [lindex $bits $c]
        set previous [input_load_net [port_net $block scan_in\[$bit\]]]
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                [$inst findITerm QN] connect $previous
            }
        }
        # the last flop's output also feeds logic, so the port gets a buffer of its own. It stands
        # at the pin, so that it drives only the wire outside; repair buffers the way to it.
        set tail [output_source_net [port_net $block scan_out\[$bit\]]]
        set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$bit]
        $buffer setLocation {*}[beside_pin $block [$block findBTerm scan_out\[$bit\]] $port_buffer]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set buffered [odb::dbNet_create $block scan_out_buffered_$bit]
        [$buffer findITerm Y] connect $buffered
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $buffered }
        }
        foreach bterm [$tail getBTerms] { $bterm disconnect; $bterm connect $buffered }
        if {[llength [$tail getITerms]] == 0 && [llength [$tail getBTerms]] == 0} { odb::dbNet_destroy $tail }
        puts "scan chain $bit on $clock: [llength $order] flops"
        incr total [llength $order]
    }
}
puts "scan stitch: $total flops in [llength $::env(SCAN_CHAINS)] chains"

# every input port that switches meets a buffer first, placed at its pin
source [file join [file dirname [info script]] port_buffers.tcl]
