name,figure,value
pbm_port,bench_bursts_per_kcycle,1000
pbm_port,bench_egress_beats_per_kpclk,999
pbm_port,bench_reads_per_kburst,1000
pbm_port,bench_short_bursts_per_kcycle,1000
pbm_port,bench_slow_mac_beats_per_kpclk,998
pbm_port,cell_area_um2,4754.9
pbm_port,core_area_um2,7066.98
pbm_port,die_area_um2,7230.75
pbm_port,excepted_endpoints,8357
pbm_port,exceptions,11
pbm_port,hold_slack_ns,0.004583
pbm_port,max_delays_ns,0.8
pbm_port,period_ns,1
pbm_port,power_mw,6.77762
pbm_port,setup_slack_ns,0.005835
pbm_port,synth_cells,24871
pbm_port,timed_endpoints,22359
pbm_port,wire_length_um,173614
saar_pbm,bench_bursts_per_kcycle,1000
saar_pbm,bench_egress_beats_per_kpclk,1000
saar_pbm,bench_reads_per_kburst,1000
saar_pbm,bench_short_bursts_per_kcycle,1000
saar_pbm,cell_area_um2,19851.1
saar_pbm,core_area_um2,92867.8
saar_pbm,die_area_um2,94918.8
saar_pbm,excepted_endpoints,19799
saar_pbm,exceptions,7
saar_pbm,hold_slack_ns,-0.208155
saar_pbm,max_delays_ns,0.8
saar_pbm,period_ns,1
saar_pbm,power_mw,139.541
saar_pbm,setup_slack_ns,-0.020513
saar_pbm,synth_cells,113211
saar_pbm,timed_endpoints,71163
saar_pbm,wire_length_um,1.7809e+06
