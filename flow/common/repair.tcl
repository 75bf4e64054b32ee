# Repair stage: slew, load and fanout limits, then setup on ideal clocks

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 4_spares

estimate_parasitics -placement

# Port buffers, slew and load
# Every port that switches gets a buffer of its own, as sign-off asks. The
# top's functional constraints hold scan_en low by case analysis, which would
# leave its port unbuffered, its net to every scan flop unrepaired and the
# scan outputs that it gates constant, so the case is lifted for these steps
# and the constraints are read again after them. The repair keeps a margin on
# slew for the routed wires, and the scan_en tree is then kept as built, since
# later repairs see little or no timing on it and would shrink it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_slew_margin

set scan_tree [scan_enable_tree]
set_dont_touch [concat $scan_tree [get_nets -of_objects [get_pins -of_objects $scan_tree]]]
set_dont_touch [get_nets -of_objects [get_ports scan_en]]
puts "repair: scan_en tree of [llength $scan_tree] buffers kept"
reload_constraints

repair_timing -setup -setup_margin $setup_margin
buffer_open_inputs

report_design_area
write_stage 5_repair
