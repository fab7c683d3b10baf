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
