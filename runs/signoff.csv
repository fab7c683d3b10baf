name,figure,value
wme,bench_cycles_per_block,20.51
wme,bench_inter_cycles_per_block,16
wme,bench_intra_after_inter_cycles,52
wme,bench_intra_after_intra_cycles,52
wme,cell_area_um2,17703.9
wme,core_area_um2,58604.6
wme,die_area_um2,59719.7
wme,excepted_endpoints,612
wme,exceptions,11
wme,hold_slack_ns,0.011226
wme,max_delays_ns,10.9412
wme,period_ns,0.94118
wme,power_mw,65.7115
wme,setup_slack_ns,0.042347
wme,synth_cells,90785
wme,timed_endpoints,135917
wme,wire_length_um,668857
