# trial of the clk_pix trunk alone: on the placed top, the spine's own registers are taken off
# the clock, and a tree is built to the eight partition clock pins on M7 wires.
# the placed partition's view still carries its whole unbuffered clock net on clk_pix, so each
# partition pin is stood in for by a BUFx24 at the pin, the size of the partition's clock root.
# nothing is saved; the arrivals at the stand-in buffers are printed.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk_pix] getNet]
set root [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set removed 0
set stand_ins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] ne "dof_stripe"} {
        incr removed
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] < [[$inst getBBox] yMin] + [[$inst getBBox] dy] / 2 ? [$box yMin] - 2 * $dbu : [$box yMax] + 2 * $dbu}]
    set buffer [odb::dbInst_create $block $root trunk_trial_[$inst getName]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    lappend stand_ins [list [$inst getName] $buffer $box]
}
puts "trunk trial: $removed spine sinks taken off clk_pix, [llength $stand_ins] partition pins stood in for"
detailed_placement

clock_tree_synthesis -clk_nets [$clock_net getName] -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -apply_ndr full
set_propagated_clock [get_clocks clk_pix]
estimate_parasitics -placement

set port_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set arrivals {}
set means {}
foreach stand_in $stand_ins {
    lassign $stand_in name buffer box
    set pin [get_pins [$buffer getName]/A]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set distance [expr {(abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])) / double($dbu)}]
    set mean [expr {($early + $late) / 2}]
    puts [format "%-10s clk_pix arrival %6.1f to %6.1f ps, mean %6.1f ps, %6.0f um from the port" $name $early $late $mean $distance]
    lappend arrivals $early $late
    lappend means $mean
}
puts [format "trunk trial: %.1f to %.1f ps over the eight partition pins, a window of %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
puts [format "trunk trial: mean arrivals %.1f to %.1f ps, a window of %.1f ps" \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
