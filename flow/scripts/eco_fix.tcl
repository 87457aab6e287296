# functional ECO on the routed top: a pixel reset sends the committed copy once
# Reads 6_0_base.odb (the routed, filled database of the release) and writes 6_1_fill.odb, which the
# stock final report and GDS steps take. Two gates are added and three input pins move to them. No
# other cell moves: each new cell goes to the nearest row span held by filler and decap cells alone,
# which are removed for it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return $net
}

# input pins on a net, as INSTANCE/PIN
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [lsort $loads]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] drives nothing"
}

# the found pins must be the ones named here, or the base is not the release's
proc expect {what found expected} {
    puts "eco: $what: $found"
    if {$found ne $expected} { error "eco: $what is $found, expected $expected" }
}

# registers of the change, by their RTL names
set req_seen_reg {u_cfg.u_req_sync.stage[1]$_DFF_P_}
set alive_reg {u_cfg.alive$_DFFE_PP_}
set copy_valid_reg {u_regs.copy_valid$_SDFFE_PP0P_}
set pending_reg {u_regs.pending$_SDFFE_PP0P_}
set cfg_req_reg {u_regs.cfg_req$_SDFFE_PP0P_}

# the receiver: its request counts only while alive is set. The synchronizer's inverted output
# feeds the capture term and the acknowledge's next state, and both take req_seen && alive.
set req_seen_n [pin_net $req_seen_reg QN]
set alive_n [pin_net $alive_reg QN]
set req_loads [net_loads $req_seen_n]
expect "loads of req_seen (inverted)" $req_loads [list _19255_/B _22084_/A]

# the fabric side: the resend term takes copy_valid && !pending && !cfg_req. copy_valid reaches the
# pending register's next state through one inverter and the AND-OR gate of the resend term.
set copy_valid_n [pin_net $copy_valid_reg QN]
set inverters {}
foreach load [net_loads $copy_valid_n] {
    set inst [find_inst [lindex [split $load /] 0]]
    if {[string match INV* [[$inst getMaster] getName]]} { lappend inverters $inst }
}
expect "inverters of copy_valid" [lmap inst $inverters {$inst getName}] [list _21964_]
set copy_valid [output_net [lindex $inverters 0]]
set pending_d [pin_net $pending_reg D]
set resend_loads {}
foreach load [net_loads $copy_valid] {
    lassign [split $load /] name pin
    set out [output_net [find_inst $name]]
    foreach next [net_loads $out] {
        lassign [split $next /] next_name next_pin
        if {[[output_net [find_inst $next_name]] getName] eq [$pending_d getName]} { lappend resend_loads $load }
    }
}
expect "copy_valid pins in the pending register's cone" [lsort -unique $resend_loads] [list _21965_/A2]
expect "all loads of copy_valid" [net_loads $copy_valid] [list _21965_/A2 _22135_/A2]
set pending_n [pin_net $pending_reg QN]
set cfg_req_n [pin_net $cfg_req_reg QN]

# rows by their y, and every placed instance by row
set rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] $row
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable]} { continue }
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# filler and decap cells, both spacers in the LEF
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# nearest span of a row, site-aligned and of the master's width, that only fillers cover
proc filler_span {rows row_cells master x y} {
    set width [$master getWidth]
    set best {}
    set best_cost inf
    foreach row_y [dict keys $rows] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} { continue }
        set row [dict get $rows $row_y]
        set site_width [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
        set cells [expr {[dict exists $row_cells $row_y] ? [dict get $row_cells $row_y] : {}}]
        foreach cell $cells {
            lassign $cell left right inst
            if {![is_filler $inst]} { continue }
            # spans that start at this filler's left edge
            set start $left
            set end [expr {$start + $width}]
            if {$end > $row_end || ($start - $row_x) % $site_width != 0} { continue }
            set cost [expr {$dy + abs($start + $width / 2 - $x)}]
            if {$cost >= $best_cost} { continue }
            set covered {}
            set clean 1
            foreach other $cells {
                lassign $other other_left other_right other_inst
                if {$other_right <= $start || $other_left >= $end} { continue }
                if {![is_filler $other_inst]} { set clean 0; break }
                lappend covered $other_inst
            }
            if {$clean} {
                set best [list $row $start $covered]
                set best_cost $cost
            }
        }
    }
    if {$best eq {}} { error "eco: no filler span for [$master getName] near $x $y" }
    return $best
}

# a new gate beside the pins that it drives, on fillers that it replaces
set removed_fillers {}
proc place_gate {name master_name x y} {
    upvar rows rows row_cells row_cells removed_fillers removed_fillers
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    lassign [filler_span $rows $row_cells $master $x $y] row start covered
    set row_y [lindex [$row getOrigin] 1]
    set kept {}
    foreach cell [dict get $row_cells $row_y] {
        if {[lsearch -exact $covered [lindex $cell 2]] < 0} { lappend kept $cell }
    }
    foreach filler $covered {
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $start [lindex [$row getOrigin] 1]
    $inst setPlacementStatus PLACED
    lappend kept [list $start [expr {$start + [$master getWidth]}] $inst]
    dict set row_cells $row_y $kept
    puts "eco: $name ($master_name) at [expr {$start / 1000.0}] [expr {[lindex [$row getOrigin] 1] / 1000.0}] um on [llength $covered] fillers"
    return $inst
}

# centre of the given pins
proc pins_centre {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [split $pin /] name mterm
        set box [[find_inst $name] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [$box yMin]
    }
    return [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# req_live, inverted: !req_seen || !alive
lassign [pins_centre $req_loads] x y
set req_gate [place_gate eco_req_gate OR2x2_ASAP7_75t_R $x $y]
set req_live_n [odb::dbNet_create $block eco_req_live_n]
connect $req_gate A $req_seen_n
connect $req_gate B $alive_n
connect $req_gate Y $req_live_n
foreach load $req_loads {
    lassign [split $load /] name pin
    connect [find_inst $name] $pin $req_live_n
}

# resend only with no copy in transfer or held: copy_valid && !pending && !cfg_req
lassign [pins_centre $resend_loads] x y
set resend_gate [place_gate eco_resend_gate AND3x1_ASAP7_75t_R $x $y]
set copy_idle [odb::dbNet_create $block eco_copy_idle]
connect $resend_gate A $copy_valid
connect $resend_gate B $pending_n
connect $resend_gate C $cfg_req_n
connect $resend_gate Y $copy_idle
foreach load $resend_loads {
    lassign [split $load /] name pin
    connect [find_inst $name] $pin $copy_idle
}

# the changed nets are routed again
global_connect
foreach net [list $req_seen_n $req_live_n $copy_valid $copy_idle $alive_n $pending_n $cfg_req_n] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer OR_SEED -or_seed} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend route_args $option $::env($variable) }
}
detailed_route {*}$route_args

# the gaps beside the new gates
filler_placement $::env(FILL_CELLS)
check_placement
puts "eco: fillers removed: [lsort $removed_fillers]"

puts "eco: after"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -through [get_pins eco_req_gate/Y] -format full_clock_expanded
report_checks -through [get_pins eco_resend_gate/Y] -format full_clock_expanded
report_checks -through [get_pins eco_req_gate/Y] -path_delay min
report_checks -through [get_pins eco_resend_gate/Y] -path_delay min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
