name,figure,value
edec,bench_cycles,13067
edec,bench_latency_cycles,25
edec,bench_pass_rate_pct,100
edec,cell_area_um2,8895.26
edec,core_area_um2,21491.5
edec,die_area_um2,23148.2
edec,excepted_endpoints,4464
edec,exceptions,16
edec,hold_slack_ns,0.008346
edec,max_delays_ns,10.741
edec,period_ns,0.741
edec,power_mw,60.3812
edec,setup_slack_ns,0.027368
edec,synth_cells,56793
edec,timed_endpoints,74241
edec,wire_length_um,303791
