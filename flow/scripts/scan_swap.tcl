# every plain flop becomes its scan twin with SE on the scan enable, before placement sizes the rows.
# SDFH has the pins of DFFHQN and SE and SI. The database can't swap masters of unlike pins,
# so a twin takes the flop's nets and then its name.
# flops matched by SCAN_EXCLUDE (synchronizers) stay plain, so no chain ends on a first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> size vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { incr kept; continue }

    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set twin [odb::dbInst_create $block $master scan_swap_$swapped]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SE] connect $enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept kept plain by SCAN_EXCLUDE"
