name,figure,value
dof_engine,bench_cycles_per_pixel,2.844
dof_engine,cell_area_um2,2627.39
dof_engine,core_area_um2,531543
dof_engine,die_area_um2,535036
dof_engine,excepted_endpoints,184
dof_engine,exceptions,20
dof_engine,hold_slack_ns,0.007076
dof_engine,max_delays_ns,11.1334
dof_engine,period_ns,0.6667
dof_engine,power_mw,1249.82
dof_engine,setup_slack_ns,0.011624
dof_engine,synth_cells,12769
dof_engine,timed_endpoints,16628
dof_engine,wire_length_um,337196
dof_stripe,cell_area_um2,7132.07
dof_stripe,core_area_um2,57315.1
dof_stripe,die_area_um2,58369.7
dof_stripe,die_aspect,1.16778
dof_stripe,excepted_endpoints,708
dof_stripe,exceptions,8
dof_stripe,hold_slack_ns,0.012648
dof_stripe,max_delays_ns,10.565
dof_stripe,period_ns,0.6667
dof_stripe,power_mw,154.624
dof_stripe,setup_slack_ns,0.018889
dof_stripe,synth_cells,35490
dof_stripe,timed_endpoints,40952
dof_stripe,wire_length_um,784226
