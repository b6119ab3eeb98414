name,figure,value
barcoo_rsd,bench_cycles_per_codeword,64
barcoo_rsd,bench_latency_cycles,224
barcoo_rsd,cell_area_um2,8273.61
barcoo_rsd,core_area_um2,17132.1
barcoo_rsd,die_area_um2,18313.2
barcoo_rsd,excepted_endpoints,0
barcoo_rsd,exceptions,2
barcoo_rsd,hold_slack_ns,0.004279
barcoo_rsd,latency_spread_cycles,0
barcoo_rsd,period_ns,0.889
barcoo_rsd,power_mw,45.8727
barcoo_rsd,setup_slack_ns,0.039348
barcoo_rsd,synth_cells,57076
barcoo_rsd,timed_endpoints,25628
barcoo_rsd,wire_length_um,289893
