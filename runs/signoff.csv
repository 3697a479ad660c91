name,figure,value
wse_top,bench_directed_cycles_max,5278
wse_top,bench_tile_cycles_max,4288
wse_top,cell_area_um2,1.10637e+06
wse_top,core_area_um2,4.50323e+06
wse_top,die_area_um2,4.5588e+06
wse_top,excepted_endpoints,4494
wse_top,exceptions,18
wse_top,hold_slack_ns,0.099774
wse_top,max_delays_ns,30
wse_top,period_ns,10
wse_top,power_mw,220.834
wse_top,setup_slack_ns,0.049885
wse_top,synth_cells,88968
wse_top,timed_endpoints,70522
wse_top,wire_length_um,6.96864e+06
wse_top_revb,bench_directed_cycles_max,5278
wse_top_revb,bench_tile_cycles_max,4288
wse_top_revb,cell_area_um2,1.10637e+06
wse_top_revb,core_area_um2,4.50323e+06
wse_top_revb,die_area_um2,4.5588e+06
wse_top_revb,excepted_endpoints,4498
wse_top_revb,exceptions,18
wse_top_revb,hold_slack_ns,0.099784
wse_top_revb,max_delays_ns,30
wse_top_revb,period_ns,10
wse_top_revb,power_mw,220.823
wse_top_revb,setup_slack_ns,0.049885
wse_top_revb,synth_cells,89134
wse_top_revb,timed_endpoints,70526
wse_top_revb,wire_length_um,6.97696e+06
