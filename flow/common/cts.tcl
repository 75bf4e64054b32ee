# Clock tree stage

set corners {slow typical fast}
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/clock.tcl
read_stage 6_detail_place

# Clock wires are priced on M5, where the tree is routed, not by the
# platform's average clock layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Macro branch
# The SRAM clock gates leave the register tree on a branch of their own, so
# that the tree builder neither balances the macros against the registers nor
# counts them in its skew. The branch gets a tree of its own first, and every
# net of it is then kept out of the register tree. Each gate drives its
# macro's clock pin directly, sized for it, rather than through a buffer that
# would slow the branch.
set gate_pins [macro_gate_pins]
foreach pin $gate_pins {
  replace_cell [get_full_name [get_cells -of_objects $pin]] $macro_gate_cell
}
set root [insert_buffer -net clk -load_pins $gate_pins -buffer_cell [lindex $macro_root_cells end] \
  -buffer_name macro_clock_root -net_name macro_clock]
set root_name [get_full_name $root]
set macro_net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
clock_tree_synthesis -clk_nets $macro_net -buf_list $clock_buffer_cells -root_buf [lindex $clock_buffer_cells end]
set branch [concat $root_name [branch_buffers $macro_net]]
foreach name $branch {
  set_cts_config -skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
}
foreach pin $gate_pins {
  set gate [get_cells -of_objects $pin]
  set_cts_config -skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
}
puts "macro branch: [llength $branch] buffers for [llength $gate_pins] clock gates"
detailed_placement

# Register tree
# The skew is bounded, or the builder would spend it on timing and leave the
# registers far apart for hold.
clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf [lindex $clock_buffer_cells end] \
  -max_skew $max_clock_skew
set_propagated_clock [all_clocks]

# Scan chains along the leaves
source $flow_dir/common/scan_reorder.tcl
reorder_scan_chains

# Port budgets
# The constraints place the port delays at the registers' mean clock arrival,
# which exists only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch onto the tree
# The branch is fixed once hung, so that repair leaves its lead alone.
hang_macro_branch $root_name $macro_net
set_dont_touch [get_cells $branch]
report_clock_skew
report_clock_latency

# Hold before repair
report_checks -path_delay min -group_path_count 10 -format end

# Setup and hold
# Hold is repaired with a margin at every corner, the fast one binding.
repair_timing -setup -setup_margin $setup_margin
buffer_open_inputs
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_design_area
write_stage 7_cts
