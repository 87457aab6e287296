# units are ps and fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

set pix_period 625.0
set fab_period 2500.0
set shift_period 10000.0

# clocks
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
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
# the chain inputs carry data only in shift mode, where the whole shift period is theirs; they
# reach the far partitions in more than a pixel period. With scan_en at 0 nothing reads them: the
# equivalence check proves the final netlist, with scan_en held at 0, equal to the RTL, which has
# no path from scan_in. Their hold check stays.
set_max_delay $shift_period -from [get_ports scan_in*]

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

# pixel ports
# the flow times them against its reference register, which it reads at the late arrival for input
# setup and at the early one for input hold, with no common-path credit. On release 1.1 (run record
# *Port margins of the layout flow*) that read the inputs 35 to 42 ps worse than the sign-off on setup
# and 30 ps worse on hold, the outputs' setup within 5 ps, and the outputs' hold up to 18 ps better.
# The flow's margins take those readings off, so that it works on the paths that the sign-off sees:
# the inputs are eased by 25 ps on setup and 20 ps on hold, 10 ps short of the least reading, the
# outputs keep 5 ps on setup and get 20 ps on hold. Sign-off takes the budgets as given.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set input_setup_margin 0
    set input_hold_margin 0
    set output_setup_margin 0
    set output_hold_margin 0
} else {
    set input_setup_margin -25
    set input_hold_margin -20
    set output_setup_margin 5
    set output_hold_margin 20
}

# pixel input from the depth unit
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 270 + $input_setup_margin}] [get_ports {pix_in_valid pix_in_data*}]
set_input_delay {*}$outside(clk_pix) -min [expr {$arrival(clk_pix) - $input_hold_margin}] [get_ports {pix_in_valid pix_in_data*}]
set_output_delay {*}$outside(clk_pix) -max [expr {270 + $output_setup_margin - $arrival(clk_pix)}] [get_ports pix_in_ready]
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $output_hold_margin - $arrival(clk_pix)}] [get_ports pix_in_ready]

# pixel output to the write DMA
set_output_delay {*}$outside(clk_pix) -max [expr {330 + $output_setup_margin - $arrival(clk_pix)}] [get_ports {pix_out_valid pix_out_data*}]
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $output_hold_margin - $arrival(clk_pix)}] [get_ports {pix_out_valid pix_out_data*}]
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 330 + $input_setup_margin}] [get_ports pix_out_ready]
set_input_delay {*}$outside(clk_pix) -min [expr {$arrival(clk_pix) - $input_hold_margin}] [get_ports pix_out_ready]

# AHB-Lite slave and interrupt
# rst_fab_n is HRESETn, which the bus releases synchronously to HCLK.
set fab_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready rst_fab_n}]
set fab_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$outside(clk_fab) -max [expr {$arrival(clk_fab) + 1100}] $fab_inputs
set_input_delay {*}$outside(clk_fab) -min $arrival(clk_fab) $fab_inputs
set_output_delay {*}$outside(clk_fab) -max [expr {1100 - $arrival(clk_fab)}] $fab_outputs
set_output_delay {*}$outside(clk_fab) -min [expr {0 - $arrival(clk_fab)}] $fab_outputs

# scan ports
# chains 0 to 10 are on clk_pix and chain 11 on clk_fab. They carry no data in this mode and take
# the budget of the pixel input, whose edge they share.
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside(clk_pix) $arrival(clk_pix) [get_ports {scan_en test_mode}]
set_input_delay {*}$outside(clk_pix) -max [expr {$arrival(clk_pix) + 270}] $pix_scan_inputs
set_input_delay {*}$outside(clk_pix) -min $arrival(clk_pix) $pix_scan_inputs
set_output_delay {*}$outside(clk_pix) -max [expr {270 - $arrival(clk_pix)}] $pix_scan_outputs
set_output_delay {*}$outside(clk_pix) -min [expr {0 - $arrival(clk_pix)}] $pix_scan_outputs
set_input_delay {*}$outside(clk_fab) -max [expr {$arrival(clk_fab) + 270}] [get_ports {scan_in[11]}]
set_input_delay {*}$outside(clk_fab) -min $arrival(clk_fab) [get_ports {scan_in[11]}]
set_output_delay {*}$outside(clk_fab) -max [expr {270 - $arrival(clk_fab)}] [get_ports {scan_out[11]}]
set_output_delay {*}$outside(clk_fab) -min [expr {0 - $arrival(clk_fab)}] [get_ports {scan_out[11]}]
# scan_out carries chain data that the tester reads only in shift mode, up to 1 mm from the chain's last flop.
# in func mode it must only settle within one shift period.
set_max_delay $shift_period -to [get_ports scan_out*]

# reset synchronizers
# a synchronizer's clear takes effect at once and has no timing requirement towards the logic behind it.
# release is timed by the recovery check and the clock-to-output arc, so the clear arc is left out.
set_disable_timing -from RESETN -to QN [get_lib_cells */DFFASRHQNx1_ASAP7_75t_*]

# pixel reset
set_input_delay -clock clk_pix 0 [get_ports rst_pix_n]
# rst_pix_n is asserted asynchronously and released through the reset synchronizers. Its release
# must reach every synchronizer flop within one pixel period of the pin, with no clock latency
# counted, so its input delay counts from the clock edge and not from the registers' mean arrival.
set_max_delay -ignore_clock_latency $pix_period -from [get_ports rst_pix_n] -to [all_registers -async_pins]
# a partition takes rst_partition of the period from its pin to its synchronizer, which its own
# constraints bound. Its timing view carries no arc for the pin, so the rest is bounded here.
set rst_partition 160
set_max_delay -ignore_clock_latency [expr {$pix_period - $rst_partition}] -from [get_ports rst_pix_n] \
    -to [get_pins u_stripe*/rst_pix_n]
# rst_pix_n is asynchronous to clk_pix at the pin, so it has no hold or removal requirement there.
set_false_path -hold -from [get_ports rst_pix_n]

# clock domain crossings
# every crossing goes through a synchronizer or a held handshake register, so it is bounded
# to one pixel period with no clock latency counted, and has no hold requirement.
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks clk_pix] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency $pix_period -from [get_clocks clk_fab] -to [get_clocks clk_pix]
# hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
