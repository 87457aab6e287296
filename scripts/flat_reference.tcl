# The port reference of the flat engine, sourced by the flat session's copy of the top's constraints
# right after the sign-off's arrival helper, whose at_mean_arrival it replaces in that session only.
#
# The integration notes tell the depth unit, the write DMA and the AHB-Lite master to clock their
# registers at the mean clock arrival of the top's own registers, a number for each corner that the
# top's sign-off reports. The flat session times every port against that number:
# - the mean is taken over the top's own registers only. The sign-off's helper would average every
#   register of the engine, partitions included, and land some 24 ps earlier at SS (runs P19 and T22).
# - the reference is the number itself, at the ideal clock edge, and not a register's clock pin: the
#   neighbour's clock is not in this die, so no derate, slew or common-path credit of the engine's tree
#   applies to it. An input delay of D becomes D + T, an output delay of D becomes D - T.
# Each register's arrival is the helper's measure (midway between early and late arrival).
# FLAT_REFERENCE_OFFSET_PS moves T, only to show that the port check fails on a wrong reference.
#
# ::flat_reference holds {clock {arrival mean registers}} in ps. One corner must be loaded.

namespace eval ::flat_reference {
    variable arrival {}
}

proc at_mean_arrival {clock} {
    if {[info commands ::clock_arrival::sinks] eq ""} { error "at_mean_arrival: the sign-off's arrival helper is not loaded" }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] != 1} { error "at_mean_arrival: one corner must be loaded, found [dict size $found]" }
    set sum 0.0
    set count 0
    dict for {pin time} [lindex $found 1] {
        if {[scope [get_full_name $pin]] ne "top"} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    if {!$count} { error "at_mean_arrival: no register of the top's own is clocked by $clock" }
    set mean [expr {$sum / $count}]
    set offset 0.0
    if {[info exists ::env(FLAT_REFERENCE_OFFSET_PS)] && $::env(FLAT_REFERENCE_OFFSET_PS) ne ""} {
        set offset $::env(FLAT_REFERENCE_OFFSET_PS)
    }
    set reference [expr {$mean + $offset}]
    dict set ::flat_reference::arrival $clock [list $reference $mean $count]
    puts [format "flat reference of %s: %.2f ps, the mean of the top's %d registers %.2f ps" $clock $reference $count $mean]
    list -clock $clock -flat_reference
}

# set_input_delay and set_output_delay take -flat_reference in this session: the delay is moved by the
# clock's reference arrival, and the delay counts from the ideal clock edge.
namespace eval ::flat_reference {
    # options of the two commands that take a value
    variable valued {-clock -reference_pin}

    proc shifted {real sign args} {
        variable valued
        variable arrival
        set at [lsearch -exact $args -flat_reference]
        if {$at < 0} { return [$real {*}$args] }
        set args [lreplace $args $at $at]
        set clock ""
        set delay_at -1
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in $valued} {
                if {$word eq "-clock"} { set clock [lindex $args [expr {$i + 1}]] }
                incr i
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                continue
            } elseif {$delay_at < 0} {
                set delay_at $i
            }
        }
        if {$clock eq "" || ![dict exists $arrival $clock]} { error "-flat_reference without a measured -clock: $args" }
        if {$delay_at < 0 || ![string is double -strict [lindex $args $delay_at]]} { error "-flat_reference without a delay: $args" }
        set delay [expr {[lindex $args $delay_at] + $sign * [lindex [dict get $arrival $clock] 0]}]
        $real {*}[lreplace $args $delay_at $delay_at $delay]
    }
}
foreach {command sign} {set_input_delay 1 set_output_delay -1} {
    if {[info commands ::flat_reference::real_$command] eq ""} {
        rename ::$command ::flat_reference::real_$command
    }
    interp alias {} ::$command {} ::flat_reference::shifted ::flat_reference::real_$command $sign
}
