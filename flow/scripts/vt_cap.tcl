# SLVT share held to SLVT_CAP percent of the standard cells: repair reaches for SLVT wherever it
# gains, so the SLVT cells with the most setup slack go back to their LVT twins, which have the
# same footprint and pins.
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} { incr cells }
}
set fast [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]
set allowed [expr {int($cells * $::env(SLVT_CAP) / 100.0)}]
set excess [expr {[llength $fast] - $allowed}]

# clock cells have no data slack on their outputs, so they rank first; where VT_CAP_KEEP_CLOCK is
# set they stay SLVT, since a tree balanced with them is left uneven by LVT twins.
set keep_clock [expr {[info exists ::env(VT_CAP_KEEP_CLOCK)] && $::env(VT_CAP_KEEP_CLOCK)}]

if {$excess > 0} {
    set ranked {}
    foreach cell $fast {
        if {[[$block findInst [get_full_name $cell]] isDoNotTouch]} continue
        if {$keep_clock} {
            set clock_cell 0
            foreach iterm [[$block findInst [get_full_name $cell]] getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock_cell 1 }
            }
            if {$clock_cell} continue
        }
        set slack 1e30
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack [get_full_name $cell]]
    }
    set swapped 0
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        set inst [$block findInst [lindex $entry 1]]
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    estimate_parasitics -placement
    puts "vt cap: $swapped of [llength $fast] SLVT cells back to LVT, for at most $::env(SLVT_CAP)% of $cells cells"
} else {
    puts "vt cap: [llength $fast] SLVT cells of $cells, within $::env(SLVT_CAP)%"
}
