name,figure,value
barcoo_rsd,bench_cycles_per_codeword,128
barcoo_rsd,bench_engines,1
barcoo_rsd,bench_latency_cycles,280
barcoo_rsd,cell_area_um2,6272.46
barcoo_rsd,core_area_um2,13133.9
barcoo_rsd,die_area_um2,14169.9
barcoo_rsd,engine_cycles_per_codeword,128
barcoo_rsd,excepted_endpoints,0
barcoo_rsd,exceptions,2
barcoo_rsd,hold_slack_ns,0.009219
barcoo_rsd,latency_bound_cycles,344
barcoo_rsd,latency_spread_cycles,0
barcoo_rsd,one_engine_die_area_um2,14169.9
barcoo_rsd,period_ns,0.889
barcoo_rsd,power_mw,36.0027
barcoo_rsd,setup_slack_ns,0.023643
barcoo_rsd,synth_cells,40233
barcoo_rsd,timed_endpoints,20302
barcoo_rsd,wire_length_um,233750
