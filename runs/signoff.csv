name,figure,value
wme,bench_cycles_per_block,23.1
wme,bench_intra_after_inter_cycles,54
wme,bench_intra_after_intra_cycles,52
wme,cell_area_um2,17724.6
wme,core_area_um2,58604.6
wme,die_area_um2,59719.7
wme,excepted_endpoints,612
wme,exceptions,11
wme,hold_slack_ns,0.010061
wme,max_delays_ns,10.9412
wme,period_ns,0.94118
wme,power_mw,62.7288
wme,setup_slack_ns,0.042993
wme,synth_cells,91216
wme,timed_endpoints,135877
wme,wire_length_um,694522
