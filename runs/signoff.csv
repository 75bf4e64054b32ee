name,figure,value
cva_tile,cell_area_um2,5922.85
cva_tile,core_area_um2,36153.7
cva_tile,die_area_um2,36279.7
cva_tile,excepted_endpoints,7108
cva_tile,exceptions,2
cva_tile,hold_slack_ns,0.006419
cva_tile,max_delays_ns,5.5
cva_tile,period_ns,0.625
cva_tile,power_mw,61.5003
cva_tile,setup_slack_ns,0.056153
cva_tile,synth_cells,32428
cva_tile,timed_endpoints,37700
cva_tile,wire_length_um,428210
cva_tile_round,cell_area_um2,5610.03
cva_tile_round,core_area_um2,36153.7
cva_tile_round,die_area_um2,36279.7
cva_tile_round,excepted_endpoints,6963
cva_tile_round,exceptions,3
cva_tile_round,hold_slack_ns,0.006838
cva_tile_round,max_delays_ns,5.5
cva_tile_round,period_ns,0.68966
cva_tile_round,power_mw,59.7997
cva_tile_round,setup_slack_ns,0.015202
cva_tile_round,synth_cells,30748
cva_tile_round,timed_endpoints,36951
cva_tile_round,wire_length_um,442669
cva_top,bench_cycles_per_pixel,13.523
cva_top,cell_area_um2,6270.17
cva_top,core_area_um2,179153
cva_top,die_area_um2,179420
cva_top,excepted_endpoints,11980
cva_top,exceptions,13
cva_top,hold_slack_ns,0.006148
cva_top,max_delays_ns,0.625
cva_top,period_ns,0.625
cva_top,power_mw,254.373
cva_top,setup_slack_ns,0.02452
cva_top,synth_cells,28627
cva_top,timed_endpoints,60774
cva_top,wire_length_um,467250
cva_top_revision,bench_cycles_per_pixel,13.522
cva_top_revision,cell_area_um2,5653
cva_top_revision,core_area_um2,179153
cva_top_revision,die_area_um2,179420
cva_top_revision,excepted_endpoints,480
cva_top_revision,exceptions,14
cva_top_revision,hold_slack_ns,0.00629
cva_top_revision,max_delays_ns,0.68966
cva_top_revision,period_ns,0.68966
cva_top_revision,power_mw,246.944
cva_top_revision,setup_slack_ns,0.019033
cva_top_revision,synth_cells,25333
cva_top_revision,timed_endpoints,44974
cva_top_revision,wire_length_um,458026
cva_top_round,bench_cycles_per_pixel,13.522
cva_top_round,cell_area_um2,5653
cva_top_round,core_area_um2,179153
cva_top_round,die_area_um2,179420
cva_top_round,excepted_endpoints,480
cva_top_round,exceptions,14
cva_top_round,hold_slack_ns,0.00629
cva_top_round,max_delays_ns,0.68966
cva_top_round,period_ns,0.68966
cva_top_round,power_mw,246.943
cva_top_round,setup_slack_ns,0.019033
cva_top_round,synth_cells,25244
cva_top_round,timed_endpoints,44974
cva_top_round,wire_length_um,457709
