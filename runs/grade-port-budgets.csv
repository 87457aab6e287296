corner,group,direction,setup_ps,hold_ps
SS,in_stream,input,23.16,29.49
SS,cfg_max_rings,input,146.03,67.83
SS,out_ready,input,88.95,62.29
SS,in_ready,output,68.92,97.08
SS,out_stream,output,53.67,97.80
FF,in_stream,input,76.80,17.22
FF,cfg_max_rings,input,216.00,34.87
FF,out_ready,input,183.16,37.93
FF,in_ready,output,125.89,57.93
FF,out_stream,output,172.77,41.01
