# Hand-off views of a routed level: abstract, netlist, SPEF and constraints,
# or the timing model of one corner

set stage $::env(STAGE)
set view $::env(VIEW)
if {$view eq "abstract"} {
  set corners {slow}
} else {
  set corners [list $view]
}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set views $results/views
file mkdir $views

# Constraints without driving cells
# A timing model would count the driving cell of each input into every arc,
# and the parent gives the real drivers.
set full_sdc $::env(SDC_FILE)
set handle [open $full_sdc]
set kept {}
foreach line [split [read $handle] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    lappend kept $line
  }
}
close $handle
set model_sdc $views/${level}_$view.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle
set ::env(SDC_FILE) $model_sdc
read_stage $stage

if {$view eq "abstract"} {
  # Abstract, netlist, parasitics and constraints
  read_routed_parasitics $stage
  file copy -force $results/$stage.spef $views/$level.spef
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $views/$level.v
  file copy -force $full_sdc $views/$level.sdc
  if {[file exists $flow_dir/$level/abstract.tcl]} {
    source $flow_dir/$level/abstract.tcl
  } else {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
  }
} else {
  # Timing model of one corner
  read_spef $views/$level.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $views/${level}_$view.lib
}
file delete $model_sdc
