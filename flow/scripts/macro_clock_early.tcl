# row-bank macros clocked one tree level early
# the read path runs from the macro clock through the row select into the lanes' registers, and the
# tree builder clocks the macros a few ps after those registers. Each macro clock pin moves from its
# leaf net to the net that feeds the leaf's buffer, which clocks the macro one buffer stage earlier.
# A leaf whose buffer is left with no load is removed.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend macros $inst }
}
set moved 0
set leaves {}
foreach inst $macros {
    set clock_pin [$inst findITerm clk]
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![[$driver getMaster] isCore]} continue
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    $clock_pin disconnect
    $clock_pin connect [$input getNet]
    incr moved
    dict set leaves [$leaf getName] [list $leaf $driver]
}
set removed 0
dict for {name pair} $leaves {
    lassign $pair leaf driver
    if {[llength [$leaf getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        incr removed
    }
}
puts "macro clocks: $moved row-bank macros one level early, $removed leaf buffers removed"
