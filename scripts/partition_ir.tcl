# static drop of one supply net of the top, with each partition's current drawn along its own
# M6 supply pins. Run in openroad with the settings file that partition_ir.py writes.
source $::env(IR_SETTINGS)

foreach lef $lef_files { read_lef $lef }

# partition loads
# A partition's own grid takes its current from every M6 pin through M5 straps 2.7 um apart, so
# the load is split into pieces of about that length along each pin shape, each an instance of
# its own with an equal share of the partition's power. Their masters come from a LEF written
# here and read before the DEF: the solver asks the timing network for every instance's cell,
# and that network knows only masters read from a LEF.
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer_m6 [$tech findLayer M6]
set partition [$db findMaster $partition_cell]
if {$partition eq "NULL"} { error "partition_ir: no master $partition_cell" }
set mterm [$partition findMTerm $net_name]
if {$mterm eq "NULL"} { error "partition_ir: $partition_cell has no pin $net_name" }
set masters {}
set pieces {}
foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer_m6} continue
        set length [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set count [expr {max(1, round($length / double($dbu) / $load_pitch))}]
        set step [expr {$length / $count}]
        set key "${step}x${height}"
        if {![dict exists $masters $key]} { dict set masters $key "partition_load_[dict size $masters]" }
        for {set index 0} {$index < $count} {incr index} {
            lappend pieces [list [expr {[$box xMin] + $index * $step}] [$box yMin] $step $height [dict get $masters $key]]
        }
    }
}
if {![llength $pieces]} { error "partition_ir: $partition_cell has no M6 shape on $net_name" }

set use [$mterm getSigType]
set lef [open $load_lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {key master_name} $masters {
    lassign [split $key x] step height
    set w [expr {$step / double($dbu)}]
    set h [expr {$height / double($dbu)}]
    puts $lef "MACRO $master_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $w BY $h ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 $w $h ;\n    END\n  END $net_name"
    puts $lef "END $master_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $load_lef

read_def $def_file
set block [ord::get_db_block]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "partition_ir: no net $net_name" }

# sheet and cut resistances
dict for {layer ohms} $layer_ohms {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "partition_ir: no layer $layer" }
    $tech_layer setResistance $ohms
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# the top's own cells
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $cell_watts $name]} continue
    if {$macro_scale != 1 && [[$inst getMaster] isBlock]} {
        error "partition_ir: the top's own macro $name draws power that the macro scale does not reach"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $cell_watts $name]
    incr found
}
puts "partition_ir: $found of [dict size $cell_watts] cells with power found in the layout"

set partitions {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $partition} { lappend partitions $inst }
}
if {[llength $partitions] != [dict size $partition_watts]} {
    error "partition_ir: [llength $partitions] partitions in the layout, [dict size $partition_watts] with power"
}

# The sign-off's way, for comparison: the whole power on the partition's instance.
if {$attach eq "block"} {
    foreach inst $partitions { set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_watts [$inst getName]] }
    set partitions {}
}

set width [$partition getWidth]
set height [$partition getHeight]
set loads 0
foreach inst $partitions {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { error "partition_ir: $name is placed $orient" }
    set outline [$inst getBBox]
    set share [expr {[dict get $partition_watts $name] / [llength $pieces]}]
    set index 0
    foreach piece $pieces {
        lassign $piece x y step rise master_name
        if {$orient in {MY R180}} { set x [expr {$width - $x - $step}] }
        if {$orient in {MX R180}} { set y [expr {$height - $y - $rise}] }
        set load_inst [odb::dbInst_create $block [$db findMaster $master_name] "${name}_load_$index"]
        $load_inst setLocation [expr {[$outline xMin] + $x}] [expr {[$outline yMin] + $y}]
        $load_inst setPlacementStatus FIRM
        [$load_inst findITerm $net_name] connect $net
        set_pdnsim_inst_power -inst [$load_inst getName] -power $share
        incr index
        incr loads
    }
}
puts "partition_ir: $loads loads on $net_name"
if {$attach eq "pins" && !$loads} { error "partition_ir: no partition loads" }

# bumps
# Each feed point becomes a square of the M9 strap's width in a pin of the net, which the
# solver takes as an ideal source.
set layer_m9 [$tech findLayer M9]
set port [odb::dbBTerm_create $net "${net_name}_bumps"]
$port setSigType [$net getSigType]
set bump_pin [odb::dbBPin_create $port]
set half [expr {round($bump_half * $dbu)}]
foreach point $sources {
    lassign $point x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bump_pin $layer_m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
}
$bump_pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $voltage_file
puts "partition_ir: done"
