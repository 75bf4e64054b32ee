# Hand-off views of a routed level: abstract, netlist, SPEF and constraints

set stage $::env(STAGE)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set views $results/views
file mkdir $views
set full_sdc $::env(SDC_FILE)
read_stage $stage

read_routed_parasitics $stage
file copy -force $results/$stage.spef $views/$level.spef
file copy -force $full_sdc $views/$level.sdc

# Netlist without fillers
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $views/$level.v

# Abstract
if {[file exists $flow_dir/$level/abstract.tcl]} {
  source $flow_dir/$level/abstract.tcl
} else {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
