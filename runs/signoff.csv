name,figure,value
dof_engine,bench_cycles_per_pixel,2.844
dof_engine,cell_area_um2,2562.76
dof_engine,core_area_um2,532135
dof_engine,die_area_um2,535833
dof_engine,excepted_endpoints,178
dof_engine,exceptions,18
dof_engine,hold_slack_ns,0.01074
dof_engine,max_delays_ns,10.6667
dof_engine,period_ns,0.6667
dof_engine,power_mw,1244.71
dof_engine,setup_slack_ns,-0.046301
dof_engine,synth_cells,12174
dof_engine,timed_endpoints,16005
dof_engine,wire_length_um,340702
dof_stripe,cell_area_um2,7212.89
dof_stripe,core_area_um2,57385
dof_stripe,die_area_um2,58464.4
dof_stripe,excepted_endpoints,710
dof_stripe,exceptions,8
dof_stripe,hold_slack_ns,0.010812
dof_stripe,max_delays_ns,10.6667
dof_stripe,period_ns,0.6667
dof_stripe,power_mw,154.054
dof_stripe,setup_slack_ns,0.018288
dof_stripe,synth_cells,36298
dof_stripe,timed_endpoints,40953
dof_stripe,wire_length_um,818881
