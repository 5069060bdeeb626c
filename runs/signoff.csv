name,figure,value
rosario_ami,bench_cycles,9740
rosario_ami,bench_inject_flits_per_cycle,1
rosario_ami,bench_launches_per_cycle,1
rosario_ami,bench_receive_flits_per_cycle,1
rosario_ami,bench_window_end_ns,6530.68
rosario_ami,bench_window_start_ns,3530.68
rosario_ami,cell_area_um2,10937
rosario_ami,core_area_um2,42929.4
rosario_ami,die_area_um2,44142.4
rosario_ami,excepted_endpoints,5556
rosario_ami,exceptions,28
rosario_ami,hold_slack_ns,0.004843
rosario_ami,max_delays_ns,16.75
rosario_ami,period_ns,1.25
rosario_ami,power_mw,160.116
rosario_ami,setup_slack_ns,0.01504
rosario_ami,synth_cells,49453
rosario_ami,timed_endpoints,64984
rosario_ami,wire_length_um,612871
