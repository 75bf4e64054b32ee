# Tile abstract: M5 signal pins, M6 supply pins and open reserved M6 tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {x1 y1 x2 y2} {
  return "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# Pins
set lef [open $views/$level.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $level\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $level 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;\n  SYMMETRY X Y ;"

set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set signal_pins {}
set supply_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set use [string map {SIGNAL SIGNAL POWER POWER GROUND GROUND} [$bterm getSigType]]
  puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  foreach pin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      puts $lef "      LAYER $layer ;\n[rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      if {$use eq "SIGNAL"} {
        lappend signal_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        dict lappend supply_pins [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END $name"
}

# Obstructions
# M1 to M4 are closed. M5 is closed but for the pins along the port edge,
# which keep clear tracks on each side. On M6 only the two tile tracks
# between reserved ones are closed, so the reserved tracks and the port band
# stay open for the top, and the supply pins are cut out where the top lands
# its vias.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $lef "    LAYER $layer ;\n[rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}

set m5_space [expr {$pin_clearance_tracks * [$m5 getPitchX]}]
set pin_edge [$die yMax]
foreach box $signal_pins {
  set pin_edge [expr {min($pin_edge, [lindex $box 1])}]
}
puts $lef "    LAYER M5 ;\n[rect [$die xMin] [$die yMin] [$die xMax] [expr {$pin_edge - $m5_space}]]"
set x [$die xMin]
foreach box [lsort -integer -index 0 $signal_pins] {
  if {[lindex $box 0] - $m5_space > $x} {
    puts $lef [rect $x [expr {$pin_edge - $m5_space}] [expr {[lindex $box 0] - $m5_space}] [$die yMax]]
  }
  set x [expr {[lindex $box 2] + $m5_space}]
}
if {$x < [$die xMax]} {
  puts $lef [rect $x [expr {$pin_edge - $m5_space}] [$die xMax] [$die yMax]]
}

# Tile wires beside the pins
# The tile's router may run M5 into the open tracks beside a pin, and the top
# then met such a wire end tip to tip (M5.S.2). Each M5 shape of the tile in
# the open band, but for those on a pin's own track, is closed again, 40 nm
# longer at each end for the deck's tip-to-tip spacing.
set band_bottom [expr {$pin_edge - $m5_space}]
set tip_space [expr {round(0.040 * $dbu)}]
proc on_pin_track {x_low x_high} {
  foreach box $::signal_pins {
    if {$x_low < [lindex $box 2] && $x_high > [lindex $box 0]} {
      return 1
    }
  }
  return 0
}
set wire_shape [odb::dbWireShapeItr]
set shape [odb::dbShape]
set closed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $wire_shape begin $wire
  while {[$wire_shape next $shape]} {
    if {[$shape isVia]} {
      set layers [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]
      if {"M5" ni $layers} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "M5"} {
      continue
    }
    if {[$shape yMax] + $tip_space <= $band_bottom || [on_pin_track [$shape xMin] [$shape xMax]]} {
      continue
    }
    puts $lef [rect [$shape xMin] [expr {max([$shape yMin] - $tip_space, [$die yMin])}] \
      [$shape xMax] [expr {min([$shape yMax] + $tip_space, [$die yMax])}]]
    incr closed
  }
}
puts "abstract: $closed tile shapes closed in the pin band"

puts $lef "    LAYER M6 ;"
set pitch [$m6 getPitchY]
set half [expr {[$m6 getWidth] / 2}]
set origin [lindex [[$block findTrackGrid $m6] getGridPatternY 0] 0]
set cut_space [expr {2 * $pitch}]
for {set reserved $origin} {$reserved < [$die yMax]} {incr reserved [expr {$reserved_stride * $pitch}]} {
  set tracks {}
  for {set k 1} {$k < $reserved_stride} {incr k} {
    set y [expr {$reserved + $k * $pitch}]
    if {$y + $half <= [$die yMax] - round($port_band * $dbu)} {
      lappend tracks $y
    }
  }
  if {[llength $tracks] == 0} {
    continue
  }

  # Spans of each track that carry no supply pin
  set cuts {}
  foreach y $tracks {
    if {[dict exists $supply_pins $y]} {
      foreach span [dict get $supply_pins $y] {
        lappend cuts [list [expr {[lindex $span 0] - $cut_space}] [expr {[lindex $span 1] + $cut_space}] $y]
      }
    }
  }
  set x [$die xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut low high cut_track
    if {$low > $x} {
      puts $lef [rect $x [expr {[lindex $tracks 0] - $half}] $low [expr {[lindex $tracks end] + $half}]]
    }
    foreach y $tracks {
      if {$y != $cut_track} {
        puts $lef [rect $low [expr {$y - $half}] $high [expr {$y + $half}]]
      }
    }
    set x $high
  }
  if {$x < [$die xMax]} {
    puts $lef [rect $x [expr {[lindex $tracks 0] - $half}] [$die xMax] [expr {[lindex $tracks end] + $half}]]
  }
}
puts $lef "  END\nEND $level\n\nEND LIBRARY"
close $lef
puts "abstract: $views/$level.lef"
