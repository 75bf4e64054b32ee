# Timing ECO after the cone change: the flow's ECO stage with every cell of
# the routed database held where it stands

set corners {slow typical fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(STAGE)
set output $::env(OUTPUT)
read_stage $stage
read_routed_parasitics $stage

foreach corner $corners {
  puts [format "before: %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair
# The start cells are locked through the repair and the legalization, so
# that none moves. Sizes stay within the footprint, and only the buffers that
# the repair adds and the ECO's own cells are placed.
set block [ord::get_db_block]
set handle [open $results/start_cells.txt]
set locked {}
foreach name [split [read $handle] "\n"] {
  set inst [$block findInst $name]
  if {$name ne "" && $inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
close $handle
puts "locked: [llength $locked] start cells"

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_cell_moves -skip_placing_again
buffer_open_inputs
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint -skip_cell_moves -skip_placing_again \
  {*}$hold_repair_options

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/${output}_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage $output
