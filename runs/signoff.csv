name,figure,value
barcoo_rsd,bench_cycles_per_codeword,128
barcoo_rsd,bench_engines,1
barcoo_rsd,bench_latency_cycles,280
barcoo_rsd,cell_area_um2,6267.74
barcoo_rsd,core_area_um2,13133.9
barcoo_rsd,die_area_um2,14169.9
barcoo_rsd,engine_cycles_per_codeword,128
barcoo_rsd,excepted_endpoints,0
barcoo_rsd,exceptions,1
barcoo_rsd,hold_slack_ns,0.011716
barcoo_rsd,latency_bound_cycles,344
barcoo_rsd,latency_spread_cycles,0
barcoo_rsd,one_engine_die_area_um2,14169.9
barcoo_rsd,period_ns,0.889
barcoo_rsd,power_mw,35.8809
barcoo_rsd,setup_slack_ns,0.008563
barcoo_rsd,synth_cells,40320
barcoo_rsd,timed_endpoints,25216
barcoo_rsd,wire_length_um,235770
barcoo_rsd_x2,bench_cycles_per_codeword,64
barcoo_rsd_x2,bench_engines,2
barcoo_rsd_x2,bench_latency_cycles,224
barcoo_rsd_x2,cell_area_um2,7488.49
barcoo_rsd_x2,core_area_um2,15274.4
barcoo_rsd_x2,die_area_um2,16390.4
barcoo_rsd_x2,excepted_endpoints,0
barcoo_rsd_x2,exceptions,1
barcoo_rsd_x2,hold_slack_ns,0.007279
barcoo_rsd_x2,latency_spread_cycles,0
barcoo_rsd_x2,period_ns,0.889
barcoo_rsd_x2,power_mw,42.8256
barcoo_rsd_x2,setup_slack_ns,0.021075
barcoo_rsd_x2,synth_cells,49843
barcoo_rsd_x2,timed_endpoints,28134
barcoo_rsd_x2,wire_length_um,305755
