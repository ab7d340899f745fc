name,figure,value
pangani_prd,bench_busy_end_ns,2.62426e+06
pangani_prd,bench_busy_start_ns,223587
pangani_prd,bench_idle_end_ns,2.65736e+06
pangani_prd,bench_idle_start_ns,2.62736e+06
pangani_prd,bench_latency_ns,595336
pangani_prd,bench_occasion_cycles,46658
pangani_prd,cell_area_um2,480994
pangani_prd,core_area_um2,4.27535e+06
pangani_prd,die_area_um2,4.36352e+06
pangani_prd,excepted_endpoints,1076
pangani_prd,exceptions,7
pangani_prd,hold_slack_ns,0.102751
pangani_prd,max_delays_ns,12.5
pangani_prd,period_ns,12.5
pangani_prd,power_mw,99.4127
pangani_prd,setup_slack_ns,2.25811
pangani_prd,synth_cells,52556
pangani_prd,timed_endpoints,20152
pangani_prd,wire_length_um,2.23653e+06
