# Tile power grid and supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and wide M5 straps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Narrow M6 straps
# M6 straps take the two free tracks between reserved ones, VDD on the lower
# and VSS on the upper, at minimum width because the reserved neighbours leave
# no room for more. pdngen finds no via for a 0.032 um strap over the wide M5
# straps, so the straps and their single-cut vias are drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set die [$block getDieArea]
set m6_pitch [$m6 getPitchY]
set m6_origin [lindex [[$block findTrackGrid $m6] getGridPatternY 0] 0]
set m6_half [expr {[$m6 getWidth] / 2}]
set group_pitch [expr {round($m6_strap_pitch * $dbu)}]
if {$group_pitch % ($reserved_stride * $m6_pitch) != 0} {
  error "pdn: M6 strap pitch $m6_strap_pitch um is not a whole number of reserved-track groups"
}

# M5 straps of each net
set m5_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        dict lappend m5_straps $net_name $box
      }
    }
  }
}

proc crossings {straps y half} {
  set found {}
  foreach strap $straps {
    if {[$strap yMin] <= $y - $half && [$strap yMax] >= $y + $half} {
      lappend found [expr {([$strap xMin] + [$strap xMax]) / 2}]
    }
  }
  return $found
}

# Rows of M6 straps below the port band; a row that meets no M5 strap of its
# net, as at the die edges outside the core, is left out.
set strap_top [expr {[$die yMax] - round($port_band * $dbu)}]
set strap_rows [dict create VDD {} VSS {}]
for {set y [expr {$m6_origin + $m6_pitch}]} {$y + $m6_pitch + $m6_half < $strap_top} {incr y $group_pitch} {
  set power_vias [crossings [dict get $m5_straps VDD] $y $m6_half]
  set ground_vias [crossings [dict get $m5_straps VSS] [expr {$y + $m6_pitch}] $m6_half]
  if {[llength $power_vias] > 0 && [llength $ground_vias] > 0} {
    dict lappend strap_rows VDD [list $y $power_vias]
    dict lappend strap_rows VSS [list [expr {$y + $m6_pitch}] $ground_vias]
  }
}

foreach net_name {VDD VSS} {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach row [dict get $strap_rows $net_name] {
    lassign $row y vias
    odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $m6_half}] [$die xMax] [expr {$y + $m6_half}] STRIPE
    foreach x $vias {
      odb::dbSBox_create $swire $via56 $x $y STRIPE
    }
  }
}

# Supply pins
# Short M6 pieces where the top lands its M7 straps, VDD at the middle of the
# tile plus whole pitches and VSS half a pitch over. The pattern is symmetric
# about the middle, so every orientation of the tile at the top meets the same
# strap pattern relative to its own outline.
set half_length [expr {round($supply_pin_length * $dbu / 2)}]
set pin_pitch [expr {round($supply_pin_pitch * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach net_name {VDD VSS} shift [list 0 [expr {$pin_pitch / 2}]] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set first [expr {$middle + $shift - (($middle + $shift - [$die xMin] - $half_length) / $pin_pitch) * $pin_pitch}]
  foreach row [dict get $strap_rows $net_name] {
    set y [lindex $row 0]
    for {set x $first} {$x + $half_length <= [$die xMax]} {incr x $pin_pitch} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [expr {$x - $half_length}] [expr {$y - $m6_half}] \
        [expr {$x + $half_length}] [expr {$y + $m6_half}]
      $pin setPlacementStatus FIRM
    }
  }
}
