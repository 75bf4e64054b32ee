# Repair stage: slew, load and fanout limits, then setup on ideal clocks

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 4_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

report_design_area
write_stage 5_repair
