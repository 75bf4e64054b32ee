# Detailed placement stage

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 5_repair

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

report_design_area
write_stage 6_detail_place
write_verilog $results/6_detail_place.v
