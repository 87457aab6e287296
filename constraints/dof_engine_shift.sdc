# units are ps and fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

set shift_period 10000.0

# both clocks at the shift rate
create_clock -name clk_pix -period $shift_period [get_ports clk_pix]
create_clock -name clk_fab -period $shift_period [get_ports clk_fab]
set_clock_uncertainty -setup 20 [get_clocks {clk_pix clk_fab}]
set_clock_uncertainty -hold 10 [get_clocks {clk_pix clk_fab}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they are derated by 10%.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32}]
if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port reference
# Every port budget counts from the mean clock arrival at the top's own registers, the figure that the
# integration notes give the neighbours (plan, section "Clocks and budgets"). Each delay is written as
# a number from the clock's ideal edge: an input's budget D becomes T + D and an output's D - T, where
# T is that mean at the session's corner. It is a number and not a register's clock pin because the
# neighbour's clock is not in this die: no derate, slew or common-path credit of the engine's tree
# applies to it, and a timer reads a reference pin at its late arrival for one check and at its early
# arrival for the other.
# - one corner in the session (sign-off, the hand-off constraints): T is the mean that the sign-off's
#   helper measures. The partitions are timing views there, so it averages the top's own registers.
# - a session that holds more registers than the top's own (flat timing) states T in
#   ::port_arrival(CLOCK), in ps, from the top's sign-off report.
# - before the clock tree, T is 0, as for the ideal clock.
# - several corners in one session (the layout flow): no one number is right at both corners, so the
#   flow takes the register nearest the mean at every corner as its reference pin instead.
foreach clock {clk_pix clk_fab} {
    if {[info exists ::port_arrival($clock)]} {
        set outside($clock) [list -clock $clock]
        set arrival($clock) $::port_arrival($clock)
    } elseif {![catch {mean_clock_arrival $clock} value]} {
        set outside($clock) [list -clock $clock]
        set arrival($clock) $value
    } elseif {[string match "mean_clock_arrival: name one of the corners*" $value]} {
        set outside($clock) [at_mean_arrival $clock]
        set arrival($clock) 0.0
    } else {
        error $value
    }
    # the arrival that the delays count from, for the session's reports
    set ::port_reference_ps($clock) $arrival($clock)
}

# mode pins
# shift mode: every scan flop takes SI, the clock gates are open and the reset synchronizers are bypassed.
# They are set after the port reference: with a clock gate's test enable held at 1, the timer passes
# no edge through the gate, so the mean would leave out the 19 registers behind clk_fab's gates
# (142.9 ps against 153.3 ps at SS on the layout of run T23), although the clock reaches them in this mode
# as in func.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# scan ports
# the tester drives and strobes the chains at 20% of the shift period.
# chains 0 to 10 are on clk_pix and chain 11 on clk_fab.
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 2000}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside(clk_pix) -min $arrival(clk_pix) [get_ports {scan_en test_mode}]
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 2000}] $pix_scan_inputs
set_input_delay {*}$outside(clk_pix) -min $arrival(clk_pix) $pix_scan_inputs
set_output_delay {*}$outside(clk_pix) -max [expr {2000 - $arrival(clk_pix)}] $pix_scan_outputs
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $arrival(clk_pix)}] $pix_scan_outputs
set_input_delay {*}$outside(clk_fab) -max [expr {$arrival(clk_fab) + 2000}] [get_ports {scan_in[11]}]
set_input_delay {*}$outside(clk_fab) -min $arrival(clk_fab) [get_ports {scan_in[11]}]
set_output_delay {*}$outside(clk_fab) -max [expr {2000 - $arrival(clk_fab)}] [get_ports {scan_out[11]}]
set_output_delay {*}$outside(clk_fab) -min [expr {0 - $arrival(clk_fab)}] [get_ports {scan_out[11]}]

# functional ports
# they keep their func mode budgets, which are easy at the shift rate.
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 270}] [get_ports {pix_in_valid pix_in_data*}]
set_input_delay {*}$outside(clk_pix) -min $arrival(clk_pix) [get_ports {pix_in_valid pix_in_data*}]
set_output_delay {*}$outside(clk_pix) -max [expr {270 - $arrival(clk_pix)}] [get_ports pix_in_ready]
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $arrival(clk_pix)}] [get_ports pix_in_ready]
set_output_delay {*}$outside(clk_pix) -max [expr {330 - $arrival(clk_pix)}] [get_ports {pix_out_valid pix_out_data*}]
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $arrival(clk_pix)}] [get_ports {pix_out_valid pix_out_data*}]
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 330}] [get_ports pix_out_ready]
set_input_delay {*}$outside(clk_pix) -min $arrival(clk_pix) [get_ports pix_out_ready]
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set fab_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$outside(clk_fab) -max [expr {$arrival(clk_fab) + 1100}] $fab_inputs
set_input_delay {*}$outside(clk_fab) -min $arrival(clk_fab) $fab_inputs
set_output_delay {*}$outside(clk_fab) -max [expr {1100 - $arrival(clk_fab)}] $fab_outputs
set_output_delay {*}$outside(clk_fab) -min [expr {0 - $arrival(clk_fab)}] $fab_outputs

# pixel reset
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
# with test_mode at 1 the reset synchronizers pass rst_pix_n straight to the registers.
# it is bounded to one shift period from the pin, with no clock latency counted.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_pix_n]
# the partitions' timing views carry no arc for their reset pin, so the pin is bounded here too.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_pix_n] -to [get_pins u_stripe*/rst_pix_n]
# the tester changes rst_pix_n only with the clocks stopped, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_pix_n]

# clock domain crossings
# both clocks run at the shift rate from separate tester pins, and no chain crosses between them.
# crossing paths keep the func mode bound, relaxed to one shift period, with no hold requirement.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_pix] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# hold between the separately driven clocks has no meaning.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
