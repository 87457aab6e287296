# feed points of the top's supply for sign-off's [power] sources, from a DEF with its power grid.
# each rail has a bump on a 50 um grid, VSS offset from VDD by half a pitch in both directions.
# a bump's 16 um pad feeds every M9 strap of its net under it, at three points along the strap.
# run in openroad with LEF_FILES and DEF_FILE; the TOML lines go to standard output.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0
set offsets {VDD 25.0 VSS 50.0}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    if {![llength $straps]} { error "bump_sources: $net_name has no M9 straps" }
    set points {}
    set offset [dict get $offsets $net_name]
    for {set bx $offset} {$bx + $pad / 2 <= [$die xMax] / $dbu} {set bx [expr {$bx + $pitch}]} {
        for {set by $offset} {$by + $pad / 2 <= [$die yMax] / $dbu} {set by [expr {$by + $pitch}]} {
            foreach strap $straps {
                lassign $strap lx ux ly uy
                set x [expr {($lx + $ux) / 2}]
                if {$x < $bx - $pad / 2 || $x > $bx + $pad / 2} continue
                foreach dy {-6.0 0.0 6.0} {
                    set y [expr {$by + $dy}]
                    if {$y >= $ly && $y <= $uy} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
                }
            }
        }
    }
    if {![llength $points]} { error "bump_sources: no M9 strap of $net_name lies under a bump" }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
