# units are ps and fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

set shift_period 10000.0

# pixel clock at the shift rate
create_clock -name clk_pix -period $shift_period [get_ports clk_pix]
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
# shift mode: every scan flop takes SI, the clock gates are open and the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port reference
# as in the func mode: a number from the ideal edge in a session with one corner, the register
# nearest the mean as reference pin in the layout flow's sessions with both.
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

# scan ports
# the tester drives and strobes the chains at 20% of the shift period.
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -max [expr {$arrival + 2000}] $scan_inputs
set_input_delay {*}$outside -min $arrival $scan_inputs
set_output_delay {*}$outside -max [expr {2000 - $arrival}] [get_ports scan_out*]
set_output_delay {*}$outside -min [expr {0 - $arrival}] [get_ports scan_out*]

# stream and control ports
# they keep their func mode budgets, which are easy at the shift rate.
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

# pixel reset
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
# with test_mode at 1 the reset synchronizer passes rst_pix_n straight to the registers.
# it is bounded to one shift period from the pin, with no clock latency counted.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_pix_n]
# the tester changes rst_pix_n only with the clock stopped, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_pix_n]
