# pixel port logic beside its pins
# at 0.625 ns an output register launches at its late arrival, about 30 ps after the mean that the
# budgets count from, which leaves some 245 ps for its clock-to-output and the wire to the pin. The
# placer put the reset synchronizers that gate pix_in_ready and pix_out_valid near the middle of their
# loads, 390 to 450 um from the pins, and the output FIFO 170 um from the right edge. The two
# synchronizers are therefore fixed beside their pins before global placement, so that their gates
# follow them, and the output FIFO is kept in a region at the right end of the spine. The register
# block, whose clk_fab tree the trim can only make later, is kept in a region at the left end: one
# synchronizer stage placed 200 um out beside its source once took the whole tree 90 ps late. The
# registers that gate pix_in_ready join that region, since the gates between them and the pin lay
# 240 um out and cost 22 ps (run T32).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc ::port_center {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a legal site on the row nearest y, x db units from the die's left or right edge
proc ::site_near {block x y} {
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set gap [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $row] }
    }
    if {$best eq ""} { error "engine ports: no row at x $x" }
    set row [lindex $best 1]
    set origin [lindex [$row getOrigin] 0]
    set pitch [[$row getSite] getWidth]
    list [expr {$origin + (($x - $origin) / $pitch) * $pitch}] [[$row getBBox] yMin] [$row getOrient]
}

# reset synchronizers, stage 0 further from the pin than stage 1
set step [expr {round(2.0 * $dbu)}]
foreach {sync port side} {u_reset_out pix_out_valid right u_reset_pix pix_in_ready left} {
    lassign [::port_center $block $port] port_x port_y
    set offset [expr {round(3.0 * $dbu)}]
    foreach stage {stage1 stage0} {
        set inst [$block findInst "${sync}.${stage}\$_DFF_PN0_"]
        if {$inst eq "NULL"} { error "engine ports: no register ${sync}.${stage}" }
        set width [[$inst getMaster] getWidth]
        set x [expr {$side eq "right" ? [$die xMax] - $offset - $width : [$die xMin] + $offset}]
        lassign [::site_near $block $x $port_y] site_x site_y orient
        $inst setOrient $orient
        $inst setLocation $site_x $site_y
        $inst setPlacementStatus FIRM
        set offset [expr {$offset + $width + $step}]
    }
    puts [format "engine ports: %s fixed beside %s at y %.2f um" $sync $port [expr {$port_y / double($dbu)}]]
}

# output FIFO region: the spine between the two rows of partitions, PORT_REGION_WIDTH um from the right edge
set lower_top [$die yMin]
set upper_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dof_stripe"} continue
    set box [$inst getBBox]
    if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
}
set margin [expr {round(1.08 * $dbu)}]
set left [expr {[$die xMax] - round($::env(PORT_REGION_WIDTH) * $dbu)}]
set region [odb::dbRegion_create $block port_out]
odb::dbBox_create $region $left [expr {$lower_top + $margin}] [expr {[$die xMax] - $margin}] [expr {$upper_bottom - $margin}]
set group [odb::dbGroup_create $region port_out]
set members 0
foreach inst [$block getInsts] {
    if {![string match "u_port_out.*" [$inst getName]]} continue
    $group addInst $inst
    incr members
}
if {$members == 0} { error "engine ports: no cell of u_port_out" }
puts [format "engine ports: %d cells of u_port_out in the last %.1f um of the spine" $members $::env(PORT_REGION_WIDTH)]

# register block region: the spine's first FABRIC_REGION_WIDTH um from the left edge, by the AHB-Lite pins
set region [odb::dbRegion_create $block fabric]
odb::dbBox_create $region [expr {[$die xMin] + $margin}] [expr {$lower_top + $margin}] \
    [expr {[$die xMin] + round($::env(FABRIC_REGION_WIDTH) * $dbu)}] [expr {$upper_bottom - $margin}]
set group [odb::dbGroup_create $region fabric]
set members 0
foreach inst [$block getInsts] {
    if {![string match "u_regs.*" [$inst getName]]} continue
    $group addInst $inst
    incr members
}
if {$members == 0} { error "engine ports: no cell of u_regs" }
# the two registers that gate pix_in_ready with the synchronizer join them, so that its gates stay by the pin
foreach name {u_split.port_ready$_DFF_P_ in_closed$_DFF_P_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "engine ports: no register $name" }
    $group addInst $inst
    incr members
}
puts [format "engine ports: %d cells of u_regs and the input port's ready in the first %.1f um of the spine" \
    $members $::env(FABRIC_REGION_WIDTH)]
