# wire values, reset wires and the clk_pix trunk's layers
set hooks [file dirname [info script]]
source [file join $hooks layer_rc.tcl]
source [file join $hooks engine_nets.tcl]

# the database keeps no net's layer range, so the trunk's is set again for global routing and
# for the routed ECO
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[string match clk_pix_trunk_* [$net getName]]} { lappend trunk_nets [$net getName] }
}
keep_on_layers $trunk_nets M6-M7
puts "engine route: [llength $trunk_nets] trunk nets kept on M6 and M7"
