# clock arrival trim
# the neighbours clock their registers at the mean arrival of the engine's own registers that the
# integration notes state, so a rebuilt tree must keep it within 5 ps. The tree builder balances the
# top's registers against the partitions' own insertion delay and grows clk_fab from its placed
# registers, so the mean moves with every layout. After the tree each clock's mean at SS is measured,
# and buffers are added ahead of the top's own registers until it comes within TRIM_TOLERANCE of its
# target: on each column net of clk_pix between the column node and its tree, leaving the partition
# pins on the node, and on clk_fab at its port. CLOCK_TRIM_TARGETS holds pairs of clock and target in
# ps, the integration notes' arrival less the flow's reading of it below the sign-off's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_masters {}
foreach name $::env(TRIM_BUFFERS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "clock trim: no cell $name" }
    lappend trim_masters $master
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc ::trim_measure {clock} {
    estimate_parasitics -placement
    mean_clock_arrival $clock slow
}

# the nets whose loads, partition pins aside, a trim buffer takes over
proc ::trim_nets {block clock} {
    if {$clock eq "clk_pix"} {
        set nets {}
        foreach index {0 1 2 3} {
            set net [$block findNet clk_pix_column$index]
            if {$net eq "NULL"} { error "clock trim: no net clk_pix_column$index" }
            lappend nets $net
        }
        return $nets
    }
    list [[$block findBTerm $clock] getNet]
}

# one buffer between a net's driver and its loads other than the partitions' clock pins
proc ::trim_insert {block master net name} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getName] ne "dof_stripe"} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} { error "clock trim: [$net getName] has no load to move" }
    if {$driver ne ""} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return $out
}

# a stage's buffers taken out again, their loads back on the nets before them
proc ::trim_remove {block nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        set before [[$buffer findITerm A] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $before
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# tree roots at full strength
# the tree builder drove some column trees from a BUFx5 or BUFx8 root. Such a root reads 9 to 13 ps
# slower in the sign-off than in the flow's estimate (runs T33 and T34, against T32 with BUFx16f roots),
# more than the trim's tolerance, so every root below a column node or the clk_fab port takes the
# strongest size of its family before the mean is measured.
set root_master [[ord::get_db] findMaster $::env(TRIM_ROOT_CELL)]
if {$root_master eq "NULL"} { error "clock trim: no cell $::env(TRIM_ROOT_CELL)" }
set resized 0
foreach {clock target} $::env(CLOCK_TRIM_TARGETS) {
    foreach net [::trim_nets $block $clock] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {![string match BUF* $name] || $name eq $::env(TRIM_ROOT_CELL)} continue
            if {[$inst isDoNotTouch]} continue
            if {[$inst swapMaster $root_master]} { incr resized }
        }
    }
}
detailed_placement
puts "clock trim: $resized tree roots resized to $::env(TRIM_ROOT_CELL)"

# buffers are added one at a time while the mean lies short of its target. Each step tries every
# buffer of TRIM_BUFFERS on each net that can take one (a column of clk_pix, or clk_fab) and keeps the
# one that brings the mean nearest, so that a column's share of the registers sets the step, and stops
# where none brings it nearer. The columns' registers may then stand a buffer apart, which the
# register-to-register hops between columns take.
foreach {clock target} $::env(CLOCK_TRIM_TARGETS) {
    set mean [::trim_measure $clock]
    set start $mean
    set nets [::trim_nets $block $clock]
    set added 0
    while {$target - $mean > $::env(TRIM_TOLERANCE) && $added < $::env(TRIM_MAX_BUFFERS)} {
        set best ""
        foreach net $nets {
            foreach master $trim_masters {
                set out [::trim_insert $block $master $net ${clock}_trim_$added]
                set trimmed [::trim_measure $clock]
                ::trim_remove $block [list $out]
                set error [expr {abs($trimmed - $target)}]
                if {$error < abs($mean - $target) && ($best eq "" || $error < [lindex $best 2])} {
                    set best [list $net $master $error]
                }
            }
        }
        if {$best eq ""} break
        lassign $best net master
        set out [::trim_insert $block $master $net ${clock}_trim_$added]
        set nets [lmap candidate $nets { expr {$candidate eq $net ? $out : $candidate} }]
        incr added
        detailed_placement
        set mean [::trim_measure $clock]
    }
    puts [format "clock trim: %s mean %.1f ps at SS, %.1f before, target %.1f, %d buffers added" \
        $clock $mean $start $target $added]
    if {$mean - $target > $::env(TRIM_TOLERANCE)} {
        puts [format "clock trim: %s arrives %.1f ps late, which no buffer can take back" $clock [expr {$mean - $target}]]
    }
}
