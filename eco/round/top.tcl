# Release 1.2 at the top: spare cells along the spine of release 1.1's routed
# database, which reads the ECO tile's views

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source [file dirname [info script]]/spares.tcl
read_stage start

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Start cells, fillers aside, for the timing ECO to hold in place
set handle [open $results/start_cells.txt w]
foreach name [dict keys $start_cells] {
  if {![string match FILLER* [[[$block findInst $name] getMaster] getName]]} {
    puts $handle $name
  }
}
close $handle

remove_fillers
global_route -start_incremental

# Spine
# The band between the north and south tiles, across the core
set core [$block getCoreArea]
set north_edge [$core yMax]
set south_edge [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cva_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set north_edge [expr {min($north_edge, [$box yMin])}]
  } else {
    set south_edge [expr {max($south_edge, [$box yMax])}]
  }
}
set spine [list [expr {[$core xMin] / double($unit)}] [expr {$south_edge / double($unit)}] \
  [expr {[$core xMax] / double($unit)}] [expr {$north_edge / double($unit)}]]
puts "spine: $spine"

# Spare cells, 1% of the top's own cells
set logic_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr logic_cells
  }
}
set groups [expr {int(round(0.01 * $logic_cells / ([llength $spare_group] + 1)))}]
set spares [add_spares [spare_places [list $spine] $groups 3.0]]

# Legalize the spares with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/10_spares_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 10_spares
