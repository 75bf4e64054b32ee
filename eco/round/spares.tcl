# Spare cells for later metal-only fixes, shared by both levels

# One group: approved gates and a scan flop, every input tied low by the
# group's own tie cell, outputs open.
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

# Group places on a regular grid over the regions (x0 y0 x1 y1 in um), where
# no macro or block stands within the keep-out. The pitch shrinks until the
# grid holds the count asked for, and the places are then taken evenly.
proc spare_places {regions count keepout} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] / double($unit) - $keepout}] [expr {[$box yMin] / double($unit) - $keepout}] \
        [expr {[$box xMax] / double($unit) + $keepout}] [expr {[$box yMax] / double($unit) + $keepout}]]
    }
  }

  set area 0.0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set pitch [expr {sqrt($area / $count)}]
  while {$pitch > 1.0} {
    set places {}
    foreach region $regions {
      lassign $region x0 y0 x1 y1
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
    }
    if {[llength $places] >= $count} {
      break
    }
    set pitch [expr {$pitch * 0.95}]
  }
  if {[llength $places] < $count} {
    error "spare_places: room for [llength $places] groups, $count asked"
  }

  set chosen {}
  set step [expr {double([llength $places]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend chosen [lindex $places [expr {int($index * $step + $step / 2)}]]
  }
  return $chosen
}

# Creates the groups at their places, placed but not yet legal
proc add_spares {places} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set unit [$block getDbUnitsPerMicron]
  set created {}
  set group_index 0
  foreach place $places {
    lassign $place x y
    set prefix spare_g${group_index}
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    lappend created $tie
    set cell_index 0
    foreach master_name $::spare_group {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "add_spares: no master $master_name"
      }
      regexp {^([A-Z]+[0-9]*)} $master_name -> kind
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]$cell_index]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          $iterm connect $low
        }
      }
      lappend created $inst
      incr cell_index
    }
    foreach inst [lrange $created end-[llength $::spare_group] end] {
      $inst setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
      $inst setPlacementStatus PLACED
    }
    incr group_index
  }
  puts "add_spares: $group_index groups, [llength $created] cells"
  return $created
}
