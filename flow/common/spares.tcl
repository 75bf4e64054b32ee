# Spare stage: tied-off groups of approved cells for later metal-only fixes

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 4_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# One group
# Approved gates and a scan flop, every input tied low by the group's own tie
# cell, outputs open. The spares come after the chains are stitched, so the
# flop stays off them: it carries no function.
set spare_group {
  INVx2_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R
  AND2x2_ASAP7_75t_R
  OR2x2_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R
  SDFHx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R

# Count
# About 1% of the level's own cells, taps and macros aside
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic_cells
  }
}
set groups [expr {int(round($spare_fraction * $logic_cells / ([llength $spare_group] + 1)))}]

# Keep-outs
# Macros and blocks with a margin, and fences, which take no other cell
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($unit) - $spare_keepout}] [expr {[$box yMin] / double($unit) - $spare_keepout}] \
      [expr {[$box xMax] / double($unit) + $spare_keepout}] [expr {[$box yMax] / double($unit) + $spare_keepout}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
      [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  }
}

# Places
# A regular grid over the core, shrunk until it holds the groups outside the
# keep-outs, from which the places are then taken evenly.
set core [$block getCoreArea]
lassign [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
  [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]] x0 y0 x1 y1
set pitch [expr {sqrt(($x1 - $x0) * ($y1 - $y0) / $groups)}]
while {$pitch > 1.0} {
  set places {}
  for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
      set free 1
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend places [list $x $y]
      }
    }
  }
  if {[llength $places] >= $groups} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}
if {[llength $places] < $groups} {
  error "spares: room for [llength $places] groups, $groups asked"
}

# Groups
# Each group is put down at its place and left to the detailed placement of
# a later stage. The tie and the gates are kept from repair, which would take them for
# dead logic. The flop is left free, since the tree builder stops on a
# flop that it may not touch.
set step [expr {double([llength $places]) / $groups}]
set created 0
for {set index 0} {$index < $groups} {incr index} {
  lassign [lindex $places [expr {int($index * $step + $step / 2)}]] x y
  set prefix spare_g$index
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set members [list $tie]
  set cell_index 0
  foreach master_name $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]$cell_index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $low
      }
    }
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend members $inst
    incr cell_index
  }
  foreach inst $members {
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    incr created
  }
}
global_connect
puts [format "spares: %d groups, %d cells, %.2f%% of %d cells, grid pitch %.1f um" \
  $groups $created [expr {100.0 * $created / $logic_cells}] $logic_cells $pitch]

write_stage 4_spares
