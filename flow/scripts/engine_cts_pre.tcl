# the tree's estimates, wire values, the reset wires and the clk_pix trunk
set hooks [file dirname [info script]]
source [file join $hooks cts_pre.tcl]
source [file join $hooks layer_rc.tcl]
source [file join $hooks engine_nets.tcl]
source [file join $hooks engine_trunk.tcl]
