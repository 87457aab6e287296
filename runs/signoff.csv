name,figure,value
dof_engine,bench_cycles_per_pixel,2.844
dof_engine,cell_area_um2,2674.02
dof_engine,core_area_um2,531543
dof_engine,die_area_um2,535036
dof_engine,excepted_endpoints,192
dof_engine,exceptions,20
dof_engine,hold_slack_ns,0.006517
dof_engine,max_delays_ns,11.09
dof_engine,period_ns,0.625
dof_engine,power_mw,1302.93
dof_engine,setup_slack_ns,0.01171
dof_engine,synth_cells,12723
dof_engine,timed_endpoints,16670
dof_engine,wire_length_um,394645
dof_stripe,cell_area_um2,7271.6
dof_stripe,core_area_um2,57315.1
dof_stripe,die_area_um2,58369.7
dof_stripe,die_aspect,1.16778
dof_stripe,excepted_endpoints,708
dof_stripe,exceptions,8
dof_stripe,hold_slack_ns,0.011282
dof_stripe,max_delays_ns,10.525
dof_stripe,period_ns,0.625
dof_stripe,power_mw,161.119
dof_stripe,setup_slack_ns,0.017512
dof_stripe,synth_cells,37212
dof_stripe,timed_endpoints,40952
dof_stripe,wire_length_um,782295
