name,figure,value
edec,bench_cycles,13067
edec,bench_latency_cycles,25
edec,bench_pass_rate_pct,100
edec,cell_area_um2,9806.65
edec,core_area_um2,21491.5
edec,die_area_um2,23148.2
edec,excepted_endpoints,4176
edec,exceptions,16
edec,hold_slack_ns,0.00858
edec,max_delays_ns,10.741
edec,period_ns,0.741
edec,power_mw,88.6792
edec,setup_slack_ns,0.020832
edec,synth_cells,55549
edec,timed_endpoints,75417
edec,wire_length_um,331763
