name,figure,value
handan_trm,bench_bist_from_ns,266461
handan_trm,bench_bist_to_ns,289922
handan_trm,bench_bytes_per_cycle,48
handan_trm,bench_verdict_latency,12
handan_trm,bench_workload_from_ns,67316.3
handan_trm,bench_workload_to_ns,69042.7
handan_trm,cell_area_um2,7390.05
handan_trm,core_area_um2,88154.1
handan_trm,die_area_um2,89467.8
handan_trm,die_aspect,1.49514
handan_trm,excepted_endpoints,8097
handan_trm,exceptions,21
handan_trm,hold_slack_ns,0.011071
handan_trm,max_delays_ns,35.176
handan_trm,period_ns,1.176
handan_trm,power_mw,32.0725
handan_trm,setup_slack_ns,0.00866
handan_trm,synth_cells,44031
handan_trm,timed_endpoints,62844
handan_trm,wire_length_um,617272
