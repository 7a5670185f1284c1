name,figure,value
edec,bench_cycles,13067
edec,bench_latency_cycles,25
edec,bench_pass_rate_pct,100
edec,cell_area_um2,8899.73
edec,core_area_um2,21491.5
edec,die_area_um2,23148.2
edec,excepted_endpoints,4464
edec,exceptions,16
edec,hold_slack_ns,0.005652
edec,max_delays_ns,10.741
edec,period_ns,0.741
edec,power_mw,82.9471
edec,setup_slack_ns,0.01834
edec,synth_cells,56992
edec,timed_endpoints,74265
edec,wire_length_um,301808
edec_eco1,bench_cycles,13067
edec_eco1,bench_latency_cycles,25
edec_eco1,bench_pass_rate_pct,100
edec_eco1,cell_area_um2,8901.83
edec_eco1,core_area_um2,21491.5
edec_eco1,die_area_um2,23148.2
edec_eco1,excepted_endpoints,4464
edec_eco1,exceptions,16
edec_eco1,hold_slack_ns,0.005645
edec_eco1,max_delays_ns,10.741
edec_eco1,period_ns,0.741
edec_eco1,power_mw,82.9308
edec_eco1,setup_slack_ns,0.01834
edec_eco1,synth_cells,56992
edec_eco1,timed_endpoints,74241
edec_eco1,wire_length_um,301877
