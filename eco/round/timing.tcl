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
# A resized cell keeps its place, so sizes stay within the footprint, and
# only the buffers that the repair adds are placed.
set block [ord::get_db_block]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint
buffer_open_inputs
repair_timing -hold -hold_margin $eco_hold_margin -match_cell_footprint {*}$hold_repair_options

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $kept [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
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
