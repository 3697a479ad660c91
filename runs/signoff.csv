name,figure,value
wse_top,bench_directed_cycles_max,5278
wse_top,bench_tile_cycles_max,4288
wse_top,cell_area_um2,1.03137e+06
wse_top,core_area_um2,4.50323e+06
wse_top,die_area_um2,4.5588e+06
wse_top,excepted_endpoints,4506
wse_top,exceptions,18
wse_top,hold_slack_ns,0.102672
wse_top,max_delays_ns,30
wse_top,period_ns,10
wse_top,power_mw,223.685
wse_top,setup_slack_ns,0.195131
wse_top,synth_cells,79625
wse_top,timed_endpoints,69635
wse_top,wire_length_um,6.52533e+06
wse_top_revb,bench_directed_cycles_max,5278
wse_top_revb,bench_tile_cycles_max,4288
wse_top_revb,cell_area_um2,1.03137e+06
wse_top_revb,core_area_um2,4.50323e+06
wse_top_revb,die_area_um2,4.5588e+06
wse_top_revb,excepted_endpoints,4510
wse_top_revb,exceptions,18
wse_top_revb,hold_slack_ns,0.102673
wse_top_revb,max_delays_ns,30
wse_top_revb,period_ns,10
wse_top_revb,power_mw,223.673
wse_top_revb,setup_slack_ns,0.195083
wse_top_revb,synth_cells,79411
wse_top_revb,timed_endpoints,69637
wse_top_revb,wire_length_um,6.52721e+06
