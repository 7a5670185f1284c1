name,figure,value
edec,bench_cycles,13067
edec,bench_latency_cycles,25
edec,bench_pass_rate_pct,100
edec,cell_area_um2,9115.87
edec,core_area_um2,21491.5
edec,die_area_um2,23148.2
edec,excepted_endpoints,4418
edec,exceptions,16
edec,hold_slack_ns,0.007454
edec,max_delays_ns,10.741
edec,period_ns,0.741
edec,power_mw,61.0332
edec,setup_slack_ns,0.086528
edec,synth_cells,58517
edec,timed_endpoints,74241
edec,wire_length_um,314148
edec_1500,bench_cycles,13067
edec_1500,bench_latency_cycles,25
edec_1500,bench_pass_rate_pct,100
edec_1500,cell_area_um2,9115.87
edec_1500,core_area_um2,21491.5
edec_1500,die_area_um2,23148.2
edec_1500,excepted_endpoints,4418
edec_1500,exceptions,16
edec_1500,hold_slack_ns,0.007454
edec_1500,max_delays_ns,10.667
edec_1500,period_ns,0.667
edec_1500,power_mw,66.1191
edec_1500,setup_slack_ns,0.012528
edec_1500,synth_cells,58517
edec_1500,timed_endpoints,74241
edec_1500,wire_length_um,314148
edec_eco2,bench_cycles,13067
edec_eco2,bench_latency_cycles,25
edec_eco2,bench_pass_rate_pct,100
edec_eco2,cell_area_um2,9115.87
edec_eco2,core_area_um2,21491.5
edec_eco2,die_area_um2,23148.2
edec_eco2,excepted_endpoints,4468
edec_eco2,exceptions,16
edec_eco2,hold_slack_ns,0.00834
edec_eco2,max_delays_ns,10.741
edec_eco2,period_ns,0.741
edec_eco2,power_mw,61.0366
edec_eco2,setup_slack_ns,0.086537
edec_eco2,synth_cells,58206
edec_eco2,timed_endpoints,74250
edec_eco2,wire_length_um,314368
edec_eco2_1500,bench_cycles,13067
edec_eco2_1500,bench_latency_cycles,25
edec_eco2_1500,bench_pass_rate_pct,100
edec_eco2_1500,cell_area_um2,9115.87
edec_eco2_1500,core_area_um2,21491.5
edec_eco2_1500,die_area_um2,23148.2
edec_eco2_1500,excepted_endpoints,4468
edec_eco2_1500,exceptions,16
edec_eco2_1500,hold_slack_ns,0.00834
edec_eco2_1500,max_delays_ns,10.667
edec_eco2_1500,period_ns,0.667
edec_eco2_1500,power_mw,66.1229
edec_eco2_1500,setup_slack_ns,0.012537
edec_eco2_1500,synth_cells,58206
edec_eco2_1500,timed_endpoints,74250
edec_eco2_1500,wire_length_um,314368
