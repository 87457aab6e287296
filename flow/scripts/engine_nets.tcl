# long reset wires
# rst_pix_n runs from its pin on the left edge to the reset pins of all eight partitions, up to
# 1 mm, within one clk_pix period. Its nets, through the buffers on them, are kept on M6 and M7,
# so that estimates and repairs see the upper layers that it will be routed on.
set block [ord::get_db_block]
if {[$block findInst rst_pix_repeater_0] eq "NULL"} {
    source [file join [file dirname [info script]] engine_reset.tcl]
}

set pending [list [[$block findBTerm rst_pix_n] getNet]]
set reset_nets {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $reset_nets $net] >= 0} continue
    lappend reset_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
    }
}
source [file join [file dirname [file dirname [file dirname [info script]]]] tools net_layers.tcl]
keep_on_layers [lmap net $reset_nets { $net getName }] M6-M7
puts "engine nets: [llength $reset_nets] rst_pix_n nets kept on M6 and M7"
