# Routing stage

set corners {slow typical fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_stage 7_cts

# Global route
# The run stops here if overflow is left, since detailed routing would not
# clear it.
global_route -congestion_iterations 50 -congestion_report_file $results/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
reload_constraints
report_worst_slack -max
report_worst_slack -min

# scan_en tree
# The tree was kept as built since placement. It is repaired once more on
# the global routes, with any case analysis lifted, and kept again.
set scan_tree [scan_enable_tree]
set scan_nets [concat [get_nets -of_objects [get_ports scan_en]] [get_nets -of_objects [get_pins -of_objects $scan_tree]]]
unset_dont_touch [concat $scan_tree $scan_nets]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $repair_slew_margin
set scan_tree [scan_enable_tree]
set_dont_touch [concat $scan_tree [get_nets -of_objects [get_ports scan_en]] \
  [get_nets -of_objects [get_pins -of_objects $scan_tree]]]
reload_constraints

repair_timing -setup -setup_margin $setup_margin
buffer_open_inputs
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# Timing gate
# Detailed routing starts only with setup and hold nearly met; what is left
# goes to the ECO stage.
foreach side {-max -min} {
  set slack [worst_slack $side]
  puts [format "global route: worst %s slack %.1f ps" [string range $side 1 end] $slack]
  if {$slack < -$route_slack_limit} {
    error "route: worst [string range $side 1 end] slack $slack ps is beyond $route_slack_limit ps, so detailed routing is not started"
  }
}

# Detailed route
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/8_route_drc.rpt

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 8_route
