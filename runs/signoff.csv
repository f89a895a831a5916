name,figure,value
zambezi_pct,bench_cycles,4414
zambezi_pct,bench_lines_in_pct,100
zambezi_pct,bench_lines_out_pct,100
zambezi_pct,bench_rr_latency_max,5
zambezi_pct,bench_viral_latency_max,5
zambezi_pct,bench_workload_end_ns,2658.9
zambezi_pct,bench_workload_start_ns,306.9
zambezi_pct,cell_area_um2,6584.71
zambezi_pct,core_area_um2,22536
zambezi_pct,die_area_um2,23189.2
zambezi_pct,excepted_endpoints,6283
zambezi_pct,exceptions,24
zambezi_pct,hold_slack_ns,0.00323
zambezi_pct,max_delays_ns,6.176
zambezi_pct,multicycles,3
zambezi_pct,period_ns,1.176
zambezi_pct,power_mw,55.5301
zambezi_pct,setup_slack_ns,0.027821
zambezi_pct,synth_cells,35562
zambezi_pct,timed_endpoints,54972
zambezi_pct,wire_length_um,512359
