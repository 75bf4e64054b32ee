# Release 1.2 at the tile: the rounding requantizer's cones and spare cells
# on release 1.1's routed database

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
source [file dirname [info script]]/spares.tcl
read_stage start

set block [ord::get_db_block]
set db [ord::get_db]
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

# Cone nets
# Each line of the cone file names a net of the new synthesis: one of its own
# cells drives it, or a register or constant outside the cone. A register
# keeps its name through layout, and its QN pin drives the same net there.
set nets [dict create]
set cone_cells {}
set changed_registers {}
set touched_nets {}
set handle [open $::env(CONE_FILE)]
set lines [split [read $handle] "\n"]
close $handle

foreach line $lines {
  if {[lindex $line 0] ne "net"} {
    continue
  }
  lassign $line -> id kind name pin
  switch $kind {
    new {
      dict set nets $id [odb::dbNet_create $block round_n$id]
    }
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "register $name of the cone is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block round_n$id]
        [$inst findITerm $pin] connect $net
      }
      dict set nets $id $net
      lappend touched_nets $net
    }
    constant {
      set master [$db findMaster [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set tie [odb::dbInst_create $block $master round_tie$id]
      set net [odb::dbNet_create $block round_n$id]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend cone_cells $tie
      dict set nets $id $net
    }
    default {
      error "cone net $id: leaf kind $kind is not handled"
    }
  }
}

# Cone cells
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  set name [lindex $line 1]
  set master [$db findMaster [lindex $line 2]]
  if {$master eq "NULL"} {
    error "cone cell $name: no master [lindex $line 2]"
  }
  set inst [odb::dbInst_create $block $master round_$name]
  foreach connection [lrange $line 3 end] {
    lassign [split $connection =] pin id
    [$inst findITerm $pin] connect [dict get $nets $id]
  }
  lappend cone_cells $inst
}

# The changed registers take their new cones, and what drove them before is
# kept for the sweep.
set old_nets {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line -> name pin id
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $id]
  lappend changed_registers $inst
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
}
puts "cone: [llength $cone_cells] cells, [dict size $nets] nets, [llength $changed_registers] registers"

# Sweep
# A cell whose outputs drive nothing any more is removed, and its inputs are
# looked at in turn. Registers, macros and clock cells are never removed.
proc net_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
set touched_names {}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net isSpecial] || [net_loads $net] > 0} {
    lappend touched_names [$net getName]
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]
      || [[$driver getMaster] isSequential] || [string match ICG* [[$driver getMaster] getName]]} {
    lappend touched_names [$net getName]
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    set output_net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $output_net ne "NULL" && $output_net ne $net
        && [net_loads $output_net] > 0} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $input_net ne "NULL" && ![$input_net isSpecial]} {
      lappend inputs [$input_net getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set queue [concat $queue $inputs]
}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}
puts "sweep: [llength $removed] cells removed"
set handle [open $results/reports/round_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# Placement of the cone
# Each new cell starts at the mean of the pins it connects to, over a few
# rounds, with the start cells where they are.
set place [dict create]
set x_sum 0
set y_sum 0
foreach inst $changed_registers {
  lassign [$inst getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
set centre_x [expr {$x_sum / [llength $changed_registers]}]
set centre_y [expr {$y_sum / [llength $changed_registers]}]
foreach inst $cone_cells {
  dict set place [$inst getName] [list $centre_x $centre_y]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_cells {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place $other_name]} {
          lassign [dict get $place $other_name] x y
        } else {
          lassign [$other_inst getLocation] x y
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}
foreach inst $cone_cells {
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Spare cells over the standard-cell area of the core, 1% of the cells
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
  [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
set logic_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    incr logic_cells
  }
}
set groups [expr {int(round(0.01 * $logic_cells / ([llength $spare_group] + 1)))}]
set spares [add_spares [spare_places [list $core_um] $groups 3.0]]

# The new cells are spread among the locked start cells for room to route,
# then legalized, so that no start cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set eco_place_density 0.7
global_placement -incremental -density $eco_place_density -routability_driven
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed are routed again
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

lassign [split $signal_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $results/reports/10_cone_drc.rpt

filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage 10_cone
