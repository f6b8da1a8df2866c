name,figure,value
pbm_port,bench_bursts_per_kcycle,1000
pbm_port,bench_reads_per_kburst,1000
pbm_port,cell_area_um2,5143.81
pbm_port,core_area_um2,8200.73
pbm_port,die_area_um2,8378.48
pbm_port,excepted_endpoints,1392
pbm_port,exceptions,10
pbm_port,hold_slack_ns,-0.007846
pbm_port,max_delays_ns,0.8
pbm_port,period_ns,1
pbm_port,power_mw,8.19267
pbm_port,setup_slack_ns,0.018341
pbm_port,synth_cells,29435
pbm_port,timed_endpoints,32630
pbm_port,wire_length_um,192267
