name,figure,value
cva_tile,cell_area_um2,5445.44
cva_tile,core_area_um2,36153.7
cva_tile,die_area_um2,36279.7
cva_tile,excepted_endpoints,0
cva_tile,exceptions,2
cva_tile,hold_slack_ns,0.005687
cva_tile,period_ns,0.68966
cva_tile,power_mw,59.096
cva_tile,setup_slack_ns,0.038023
cva_tile,synth_cells,30101
cva_tile,timed_endpoints,30040
cva_tile,wire_length_um,426257
cva_top,bench_cycles_per_pixel,13.522
cva_top,cell_area_um2,5615.85
cva_top,core_area_um2,179153
cva_top,die_area_um2,179420
cva_top,excepted_endpoints,480
cva_top,exceptions,14
cva_top,hold_slack_ns,0.00629
cva_top,max_delays_ns,0.68966
cva_top,period_ns,0.68966
cva_top,power_mw,244.121
cva_top,setup_slack_ns,0.020865
cva_top,synth_cells,25244
cva_top,timed_endpoints,44974
cva_top,wire_length_um,457574
