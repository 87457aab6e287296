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
