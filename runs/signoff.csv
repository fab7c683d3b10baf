name,figure,value
wme,bench_cycles_per_block,23.1
wme,bench_intra_after_inter_cycles,54
wme,bench_intra_after_intra_cycles,52
wme,cell_area_um2,19485.8
wme,core_area_um2,58604.6
wme,die_area_um2,59719.7
wme,excepted_endpoints,448
wme,exceptions,11
wme,hold_slack_ns,0.011818
wme,max_delays_ns,10.9412
wme,period_ns,0.94118
wme,power_mw,92.9305
wme,setup_slack_ns,0.06273
wme,synth_cells,110767
wme,timed_endpoints,135334
wme,wire_length_um,753317
wme_eco,bench_cycles_per_block,23.1
wme_eco,bench_intra_after_inter_cycles,54
wme_eco,bench_intra_after_intra_cycles,52
wme_eco,cell_area_um2,19487.3
wme_eco,core_area_um2,58604.6
wme_eco,die_area_um2,59719.7
wme_eco,excepted_endpoints,612
wme_eco,exceptions,11
wme_eco,hold_slack_ns,0.012193
wme_eco,max_delays_ns,10.9412
wme_eco,period_ns,0.94118
wme_eco,power_mw,92.9321
wme_eco,setup_slack_ns,0.062716
wme_eco,synth_cells,110653
wme_eco,timed_endpoints,135339
wme_eco,wire_length_um,753595
