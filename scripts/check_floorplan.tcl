# holds a floorplan or placed DEF and the flow's settings to the floorplan and scan targets of its level.
# run in openroad with LEF_FILES, DEF_FILE, LEVEL and CONFIG_FILE (the level's config.mk) in the environment.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set level $::env(LEVEL)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

proc um {value} {
    global dbu
    expr {$value / $dbu}
}

# settings
set config {}
set channel [open $::env(CONFIG_FILE)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set config $name $value }
}
close $channel
set targets [dict create \
    dof_stripe {MAX_ROUTING_LAYER M6 MIN_ROUTING_LAYER M2 CORE_UTILIZATION 62 MACRO_CHANNEL 10} \
    dof_engine {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2}]
dict for {name value} [dict get $targets $level] {
    if {![dict exists $config $name]} {
        fail "the flow sets no $name"
    } elseif {[dict get $config $name] ne $value} {
        fail "the flow sets $name to [dict get $config $name], the target is $value"
    }
}
foreach name {MACRO_ROWS_HALO_X SCAN_CHAINS} {
    if {![dict exists $config $name]} { fail "the flow sets no $name"; dict set config $name {} }
}
set pin_layer [dict get {dof_stripe M5 dof_engine M4} $level]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
puts [format "core %.2f x %.2f um, aspect %.2f" $width $height $aspect]
if {$level eq "dof_stripe" && $aspect > 1.5} { fail [format "aspect %.2f is over 1.5" $aspect] }

# instances
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($macro_area + $cell_area) / ($width * $height)}]
puts [format "utilization %.1f%% (%.0f um2 of macros, %.0f um2 of cells and taps)" $utilization $macro_area $cell_area]

# before placement the starting utilization is that of the synthesized netlist: taps left out,
# and scan flops counted at the size of the plain flops they replaced.
set placed_cells 0
set synthesized 0.0
foreach cell $cells {
    set master [$cell getMaster]
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    if {[$cell getPlacementStatus] ne "NONE" && [$cell getPlacementStatus] ne "UNPLACED"} { incr placed_cells }
    if {[regexp {^SDFHx([123])_(ASAP7_75t_.*)$} $name -> size suffix]} {
        set master [[ord::get_db] findMaster DFFHQNx${size}_$suffix]
    }
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {$placed_cells == 0 && [dict exists $config CORE_UTILIZATION]} {
    set start [expr {100.0 * ($macro_area + $synthesized) / ($width * $height)}]
    puts [format "starting utilization %.1f%%" $start]
    if {abs($start - [dict get $config CORE_UTILIZATION]) > 1.0} {
        fail [format "starting utilization %.1f%% is not the flow's %s%%" $start [dict get $config CORE_UTILIZATION]]
    }
}

# macros: inside the core, unrotated, no overlaps, keep-outs clear of cells
# the core is read back from the rows, whose top can lie up to a row below the floorplan's.
set halo [expr {[dict get $config MACRO_ROWS_HALO_X] * $dbu}]
set slack [expr {0.27 * $dbu}]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] - $slack || [$box yMin] < [$core yMin] - $slack || [$box xMax] > [$core xMax] + $slack || [$box yMax] > [$core yMax] + $slack} {
        fail "[$macro getName] is outside the core"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}
set intruders 0
foreach cell $cells {
    if {![$cell isPlaced]} continue
    set box [$cell getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[incr intruders] <= 5} { fail "[$cell getName] lies in the keep-out of [$macro getName]" }
        }
    }
}
if {$intruders > 5} { fail "$intruders cells lie in macro keep-outs in all" }

if {$level eq "dof_stripe"} {
    # row macros: R0 or MY, each pin edge faces a 10 um channel that is shared or open
    set channel [expr {[dict get $config MACRO_CHANNEL] * $dbu}]
    foreach macro $macros {
        set orientation [$macro getOrient]
        if {$orientation ni {R0 MY}} { fail "[$macro getName] stands $orientation, not R0 or MY"; continue }
        set box [$macro getBBox]
        if {$orientation eq "R0"} {
            set edge [$box xMin]
            set facing [expr {$edge - $channel}]
        } else {
            set edge [$box xMax]
            set facing [expr {$edge + $channel}]
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            set near [expr {$orientation eq "R0" ? [$other_box xMax] : [$other_box xMin]}]
            set inside [expr {$orientation eq "R0" ? ($near > $facing + 2 && $near <= $edge) : ($near < $facing - 2 && $near >= $edge)}]
            if {$inside} { fail "[$other getName] stands in the pin channel of [$macro getName]" }
            set other_orientation [$other getOrient]
            if {abs($near - $facing) <= 2 && $other_orientation eq $orientation} {
                fail "[$macro getName] and [$other getName] share a channel but do not face each other"
            }
        }
    }
}

if {$level eq "dof_engine"} {
    # partitions: lower row R0, upper row MX, facing a 30 um spine, channels of at most 12 um
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set rows {lower {} upper {}}
    foreach macro $macros {
        set box [$macro getBBox]
        set row [expr {[$box yMax] <= $middle ? "lower" : "upper"}]
        set want [expr {$row eq "lower" ? "R0" : "MX"}]
        if {[$macro getOrient] ne $want} { fail "[$macro getName] stands [$macro getOrient] in the $row row, not $want" }
        dict lappend rows $row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$macro getName]]
    }
    foreach row {lower upper} {
        set boxes [lsort -integer -index 0 [dict get $rows $row]]
        if {[llength $boxes] != 4} { fail "the $row row holds [llength $boxes] partitions, not 4" }
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set channel [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
            if {$channel > 12.0} { fail [format "the channel left of %s is %.2f um wide" [lindex $boxes $i 4] $channel] }
        }
    }
    if {[llength [dict get $rows lower]] && [llength [dict get $rows upper]]} {
        set spine [um [expr {[lindex [lsort -integer -index 2 [dict get $rows upper]] 0 2] - [lindex [lsort -integer -index 3 [dict get $rows lower]] end 3]}]]
        puts [format "spine %.2f um" $spine]
        if {abs($spine - 30.0) > 0.5} { fail [format "the spine is %.2f um, not 30" $spine] }
    }
}

# pins
set die_lx [$die xMin]; set die_ly [$die yMin]; set die_ux [$die xMax]; set die_uy [$die yMax]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set found 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found 1
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] == $die_uy} { set side top } elseif {[$box yMin] == $die_ly} { set side bottom } elseif {[$box xMin] == $die_lx} { set side left } elseif {[$box xMax] == $die_ux} { set side right } else { set side inside }
            dict set pins $name [list $side $x $y $layer]
        }
    }
    if {!$found} { fail "pin $name is not placed" }
}
if {$level eq "dof_stripe"} {
    lassign [dict get $pins clk_pix] side clock_x
    dict for {name pin} $pins {
        lassign $pin side x y layer
        if {$side ne "top"} { fail "pin $name is on the $side edge, not the spine edge" }
        if {$layer ne $pin_layer} { fail "pin $name is on $layer, not $pin_layer" }
        if {[string match in_* $name] && $x >= $clock_x} { fail "pin $name is right of clk_pix" }
        if {[string match out_* $name] && $x <= $clock_x} { fail "pin $name is left of clk_pix" }
    }
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {abs($clock_x - $centre) > 0.1 * [$core dx]} { fail [format "clk_pix is %.1f um from the centre of the spine edge" [um [expr {$clock_x - $centre}]]] }
} else {
    dict for {name pin} $pins {
        lassign $pin side x y layer
        set want left
        if {[string match pix_out_* $name] || [string match scan_out* $name]} { set want right }
        if {$side ne $want} { fail "pin $name is on the $side edge, not the $want edge" }
    }
    lassign [dict get $pins clk_pix] side x y
    if {$side ne "left" || [um [expr {$y - $die_ly}]] > 20.0} { fail "clk_pix is not at the lower-left corner" }
}

# routing layers
set max_layer [[[ord::get_db_tech] findLayer [dict get $targets $level MAX_ROUTING_LAYER]] getRoutingLevel]
# the routed layers of each signal net, read from the DEF's NETS section (ROUTED and NEW segments)
set high 0
set def_file [open $::env(DEF_FILE)]
set in_nets 0
set net_high 0
while {[gets $def_file line] >= 0} {
    if {!$in_nets} {
        if {[regexp {^NETS \d+} $line]} { set in_nets 1 }
        continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*-\s} $line]} { set net_high 0 }
    foreach {-> layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)} $line] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} { fail "unknown layer $layer in the NETS section"; continue }
        if {!$net_high && [$tech_layer getRoutingLevel] > $max_layer} { incr high; set net_high 1 }
    }
}
close $def_file
if {$high} { fail "$high signal nets are routed above [dict get $targets $level MAX_ROUTING_LAYER]" }

# scan chains: from scan_in[k] through SI and QN, past buffers and inverters (clock inverters too, which repair also uses), to scan_out[k]
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[next_loads [$out getNet]] }
            }
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        }
    }
    return $loads
}
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
            }
        }
    }
    return 0
}
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# chains exist once the cells are placed
set scan_flops 0
foreach inst $cells { if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops } }
set excluded [expr {[dict exists $config SCAN_EXCLUDE] ? [dict get $config SCAN_EXCLUDE] : {}}]
set chained 0
set seen {}
foreach entry [expr {$placed_cells ? [dict get $config SCAN_CHAINS] : {}}] {
    lassign [split $entry :] clock bit
    set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set loads [next_loads $port_net]
    set length 0
    set roots {}
    set last ""
    while {[llength $loads] == 1} {
        set flop [lindex $loads 0]
        if {[dict exists $seen [$flop getName]]} { fail "chain $bit meets [$flop getName] twice"; break }
        dict set seen [$flop getName] 1
        incr length
        dict set roots [clock_root $flop] 1
        set last $flop
        set loads [next_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} { fail "chain $bit forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]" }
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] "scan_out\[$bit\]"]} { fail "chain $bit does not reach scan_out\[$bit\]" }
    if {[dict size $roots] != 1} { fail "chain $bit runs on clocks [dict keys $roots]" }
    if {[dict keys $roots] ne $clock} { fail "chain $bit runs on [dict keys $roots], not $clock" }
    foreach pattern $excluded { if {$last ne "" && [string match $pattern [$last getName]]} { fail "chain $bit ends on [$last getName]" } }
    puts "scan chain $bit: $length flops on [dict keys $roots]"
    incr chained $length
}
if {$placed_cells && $chained != $scan_flops} { fail "$chained of $scan_flops scan flops are in chains" }

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
