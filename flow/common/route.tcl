# Routing stage

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 7_cts
set_propagated_clock [all_clocks]

global_route -congestion_iterations 50 -congestion_report_file $results/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/8_route_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 8_route
