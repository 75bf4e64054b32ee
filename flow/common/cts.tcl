# Clock tree stage

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 6_detail_place

# Clock wires are priced on M5, where the tree is routed, not by the
# platform's average clock layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffers [get_lib_cells $clock_buffer_cells]
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_design_area
write_stage 7_cts
