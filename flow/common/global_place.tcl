# Global placement stage

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 2_scan

global_placement -timing_driven -routability_driven -density $place_density

write_stage 3_global_place
