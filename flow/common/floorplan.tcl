# Floorplan stage: outline, macros, pins, taps and power grid

source $::env(FLOW_DIR)/common/setup.tcl
read_netlist

source $flow_dir/$level/floorplan.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/$level/pdn.tcl

report_design_area
write_stage 1_floorplan
