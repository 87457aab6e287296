# units are ps and fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

set pix_period 625.0

# pixel clock
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
set_clock_uncertainty -setup 20 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]

# the top's trunk delivers clk_pix to the clock pins of the eight placements between 350 and 380 ps
# (358.0 to 366.4 ps measured flat, with room for a rebuild either way). A 30 ps window plus 60 ps
# of skew inside the partition leaves 30 ps of the 120 ps hierarchy skew in reserve. Every register
# of one placement shares one value of it, and the timer gives no reconvergence credit for an early
# and late source latency, so the partition is timed at the middle of the range.
set latency_early 350
set latency_late 380
set source_latency [expr {($latency_early + $latency_late) / 2.0}]
set_clock_latency -source $source_latency [get_clocks clk_pix]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they are derated by 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# mode pins
# test_mode only bypasses the reset synchronizers for the tester, so it is 0 in this mode.
set_case_analysis 0 [get_ports test_mode]
# the layout flow leaves scan_en free, so that shift paths get hold repair. Sign-off holds it at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is constant in each mode and changes only with the clocks stopped, so its fan-out
    # is not timed at the pixel rate.
    set_false_path -from [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port reference
# the budgets count from the mean clock arrival at the partition's own registers. A session with one
# corner (the sign-off, the timing views) gives each delay as a number from the ideal edge: an input's
# budget D as T + D and an output's as D - T, where T is that mean at the session's corner, so no
# register's own derate or slew enters the port paths. The layout flow times both corners in one
# session, where no one number is right at both, so it takes the register nearest the mean as its
# reference pin, which reads each port path about 10 ps worse than the sign-off. Before the tree T is 0.
if {![catch {mean_clock_arrival clk_pix} arrival]} {
    set outside [list -clock clk_pix]
    # the mean counts from the clock's ideal edge and holds the source latency, which the timer
    # adds to every port delay itself. Before the tree it is 0.
    if {$arrival > 0} {
        set arrival [expr {$arrival - $source_latency}]
    }
} elseif {[string match "mean_clock_arrival: name one of the corners*" $arrival]} {
    set outside [at_mean_arrival clk_pix]
    set arrival 0.0
} else {
    error $arrival
}

# stream and control ports
# every one is registered next to its pin on both sides of the boundary. The budgets are version 4,
# revised from the engine timed flat with version 3; the plan's table of version 4 gives each figure.
set stream_inputs [get_ports {in_valid in_data* in_sof in_eol in_eof}]
set_input_delay {*}$outside -max [expr {$arrival + 430}] $stream_inputs
set_input_delay {*}$outside -min [expr {$arrival + 33}] $stream_inputs
set_input_delay {*}$outside -max [expr {$arrival + 315}] [get_ports cfg_max_rings*]
set_input_delay {*}$outside -min [expr {$arrival + 30}] [get_ports cfg_max_rings*]
set_input_delay {*}$outside -max [expr {$arrival + 340}] [get_ports out_ready]
set_input_delay {*}$outside -min [expr {$arrival + 9}] [get_ports out_ready]
set_output_delay {*}$outside -max [expr {315 - $arrival}] [get_ports in_ready]
set_output_delay {*}$outside -min [expr {0 - $arrival}] [get_ports in_ready]
set stream_outputs [get_ports {out_valid out_data* out_x* out_y* out_eof status_busy}]
set_output_delay {*}$outside -max [expr {330 - $arrival}] $stream_outputs
set_output_delay {*}$outside -min [expr {0 - $arrival}] $stream_outputs

# scan ports
# they are not registered at the pins. The chains start and end next to the pins, so the same budget holds.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
# their hold minimum is the shift mode's, so that the layout pads the chain ends for shifting.
set_input_delay {*}$outside -max [expr {$arrival + 300}] $scan_inputs
set_input_delay {*}$outside -min $arrival $scan_inputs
set_output_delay {*}$outside -max [expr {300 - $arrival}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {0 - $arrival}] [get_ports scan_out*]

# reset synchronizers
# a synchronizer's clear takes effect at once and has no timing requirement towards the logic behind it.
# release is timed by the recovery check and the clock-to-output arc, so the clear arc is left out.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQNx1_ASAP7_75t_*]

# pixel reset
# rst_pix_n is asserted asynchronously and released through the reset synchronizer. The engine
# bounds its release to one pixel period from its own pin to every synchronizer flop, and the
# partition takes rst_partition of that from this pin, with no clock latency counted. The pin's
# arrival still carries the clock's source latency, so the bound adds it. The timing views leave the
# pin without an arc, so that the top bounds the rest of the period at the pin.
set rst_partition 160
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
set_max_delay -ignore_clock_latency [expr {$rst_partition + ($latency_early + $latency_late) / 2.0}] \
    -from [get_ports rst_pix_n] -to [all_registers -async_pins]
# rst_pix_n is asynchronous to clk_pix at the pin, so it has no hold or removal requirement there.
set_false_path -hold -from [get_ports rst_pix_n]
