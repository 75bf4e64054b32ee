name,figure,value
cva_tile,cell_area_um2,5592.01
cva_tile,core_area_um2,36153.7
cva_tile,die_area_um2,36279.7
cva_tile,excepted_endpoints,0
cva_tile,exceptions,2
cva_tile,hold_slack_ns,0.012212
cva_tile,period_ns,0.68966
cva_tile,power_mw,70.7682
cva_tile,setup_slack_ns,0.022959
cva_tile,synth_cells,30126
cva_tile,timed_endpoints,29870
cva_tile,wire_length_um,423021
