name,figure,value
wse_top,bench_directed_cycles_max,5278
wse_top,bench_tile_cycles_max,4288
wse_top,cell_area_um2,1.01465e+06
wse_top,core_area_um2,3.97068e+06
wse_top,die_area_um2,4.0212e+06
wse_top,excepted_endpoints,4500
wse_top,exceptions,18
wse_top,hold_slack_ns,0.10749
wse_top,max_delays_ns,30
wse_top,period_ns,10
wse_top,power_mw,222.572
wse_top,setup_slack_ns,0.345271
wse_top,synth_cells,83108
wse_top,timed_endpoints,69982
wse_top,wire_length_um,5.42723e+06
wse_top_revb,bench_directed_cycles_max,5278
wse_top_revb,bench_tile_cycles_max,4288
wse_top_revb,cell_area_um2,1.01465e+06
wse_top_revb,core_area_um2,3.97068e+06
wse_top_revb,die_area_um2,4.0212e+06
wse_top_revb,excepted_endpoints,4504
wse_top_revb,exceptions,18
wse_top_revb,hold_slack_ns,0.10749
wse_top_revb,max_delays_ns,30
wse_top_revb,period_ns,10
wse_top_revb,power_mw,222.566
wse_top_revb,setup_slack_ns,0.278593
wse_top_revb,synth_cells,82634
wse_top_revb,timed_endpoints,69986
wse_top_revb,wire_length_um,5.43189e+06
