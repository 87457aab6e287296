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
# where CLOCK_ROOT_CELL is set, the clock pin drives one wide M5 wire straight down to a root cell
# in the band, below the pin and CLOCK_ROOT_DROP um under the band's top edge, and the tree is built
# below that cell. The tree builder would otherwise put its root at the pin and drive the 85 um down
# to the band from there, which cost a stage and about 15 ps at SS.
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
    set root_net [odb::dbNet_create $block clk_pix_root]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net

    create_ndr -name clock_root -width {M5 0.12} -spacing {M5 0.072}
    assign_ndr -ndr clock_root -net [$port_net getName]
    set_dont_touch [get_cells clk_pix_root]
    detailed_placement
    puts [format "cts_pre: clock root %s at (%.2f, %.2f) um" $::env(CLOCK_ROOT_CELL) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
