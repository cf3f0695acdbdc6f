name,figure,value
vbs_tile,bench_cycles_per_histogram,1398
vbs_tile,cell_area_um2,6703.07
vbs_tile,core_area_um2,10918.2
vbs_tile,die_area_um2,11145
vbs_tile,excepted_endpoints,0
vbs_tile,exceptions,1
vbs_tile,hold_slack_ns,0.003156
vbs_tile,period_ns,0.943
vbs_tile,power_mw,17.6152
vbs_tile,setup_slack_ns,0.026831
vbs_tile,synth_cells,42299
vbs_tile,timed_endpoints,33794
vbs_tile,wire_length_um,180131
vbs_top,bench_block_cycles_per_histogram,183
vbs_top,bench_cycles_per_histogram,1514
vbs_top,cell_area_um2,3223.93
vbs_top,core_area_um2,151882
vbs_top,die_area_um2,153592
vbs_top,excepted_endpoints,5648
vbs_top,exceptions,9
vbs_top,hold_slack_ns,0.006952
vbs_top,max_delays_ns,5.943
vbs_top,period_ns,0.943
vbs_top,power_mw,235.718
vbs_top,setup_slack_ns,0.023613
vbs_top,synth_cells,12797
vbs_top,timed_endpoints,24842
vbs_top,wire_length_um,648277
