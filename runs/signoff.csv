name,figure,value
barcoo_rsd,bench_cycles_per_codeword,128
barcoo_rsd,bench_engines,1
barcoo_rsd,bench_latency_cycles,280
barcoo_rsd,cell_area_um2,7293.12
barcoo_rsd,core_area_um2,15043.1
barcoo_rsd,die_area_um2,16151
barcoo_rsd,engine_cycles_per_codeword,128
barcoo_rsd,excepted_endpoints,0
barcoo_rsd,exceptions,2
barcoo_rsd,hold_slack_ns,0.004316
barcoo_rsd,latency_bound_cycles,344
barcoo_rsd,latency_spread_cycles,0
barcoo_rsd,period_ns,0.889
barcoo_rsd,power_mw,38.4773
barcoo_rsd,setup_slack_ns,0.021536
barcoo_rsd,synth_cells,48330
barcoo_rsd,timed_endpoints,23398
barcoo_rsd,wire_length_um,290217
