# clock wires are estimated on M5, where the tree's long wires run
set_wire_rc -clock -layer M5

# faster clock gates
# the RTL instantiates RVT ICGx1 gates, which take 43 ps at SS into the single buffer behind them
# and hand it a 48 ps edge. Where CLOCK_GATE_CELL names a twin of another threshold (same
# footprint and pins), every such gate becomes one before the tree is built.
if {[info exists ::env(CLOCK_GATE_CELL)]} {
    set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    if {$gate_master eq "NULL"} { error "cts_pre: no cell $::env(CLOCK_GATE_CELL)" }
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [$inst swapMaster $gate_master]} { incr swapped }
    }
    puts "cts_pre: $swapped clock gates to $::env(CLOCK_GATE_CELL)"
}

# clock root in the logic band
# where CLOCK_ROOT_CELL is set, a root cell of that type stands below the clock pin, CLOCK_ROOT_DROP
# um under the band's top edge, and the tree is built below it. The tree builder still buffers the
# pin at the edge and drives the wire down the pin gap to the root. Left to itself it fanned out
# from a weaker cell at the band's edge and needed a level more (16 ps of mean arrival at SS).
if {[info exists ::env(CLOCK_ROOT_CELL)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_CELL)]
    if {$root_master eq "NULL"} { error "cts_pre: no cell $::env(CLOCK_ROOT_CELL)" }

    set band_top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set band_top [expr {max($band_top, [[$inst getBBox] yMin])}] }
    }
    set port [$block findBTerm clk_pix]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax] - [$root_master getWidth]) / 2}]
    set y [expr {$band_top - round($::env(CLOCK_ROOT_DROP) * $dbu)}]

    set port_net [$port getNet]
    set root [odb::dbInst_create $block $root_master clk_pix_root]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clk_pix_root_out]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net

    set_dont_touch [get_cells clk_pix_root]
    detailed_placement
    puts [format "cts_pre: clock root %s at (%.2f, %.2f) um" $::env(CLOCK_ROOT_CELL) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
