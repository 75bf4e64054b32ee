# ECO stage: the last setup and hold misses on the routed database

set corners {slow typical fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_stage 8_route
read_routed_parasitics 8_route

foreach corner $corners {
  puts [format "before: %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair
# Cells that the repair leaves as they were are locked while the rows are
# legalized again, so that only new and resized cells move and only their
# nets are routed anew.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
buffer_open_inputs
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
global_route -end_incremental

# Detailed route of the touched nets
lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/9_eco_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 9_eco
file copy -force $results/reports/8_route_congestion.rpt $results/reports/9_eco_congestion.rpt
