# Tile outline, macros, keep-outs, reserved tracks and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Outline as given
# The outline is fixed by the settings, so the cells and macros are only
# measured against the starting utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($tile_width * $tile_height)}]
puts [format "outline: %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $tile_width $tile_height $cell_area $macro_area [expr {100.0 * $utilization}]]
if {$utilization > $start_utilization} {
  puts [format "outline: cells and macros fill %.1f%%, over the starting %.0f%%" \
    [expr {100.0 * $utilization}] [expr {100.0 * $start_utilization}]]
}

# One row is left free at the top and bottom so that the edge rails and
# their vias stay inside the outline.
initialize_floorplan -site $site \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list 0 $row_height $tile_width [expr {$tile_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Macro grid
# Rows are 0.27 um and M4 tracks 0.048 um, so a macro edge on a multiple of
# 2.16 um puts an R0 or MY macro's M4 pins on track. MX and R180 flip the pin
# column about the macro's middle, and need 1.08 um more.
set row_track_step 2.16
set flipped_offset 1.08

set row_buffers {}
set kernels {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $row_buffer_master} {
    lappend row_buffers $inst
  } elseif {$master_name eq $kernel_master} {
    lappend kernels $inst
  }
}
if {[llength $row_buffers] != $banks * $macros_per_bank || [llength $kernels] != 2} {
  error "floorplan: found [llength $row_buffers] row-buffer and [llength $kernels] kernel macros"
}

set macro_width [um [[[lindex $row_buffers 0] getMaster] getWidth]]
set macro_height [um [[[lindex $row_buffers 0] getMaster] getHeight]]
set kernel_height [um [[[lindex $kernels 0] getMaster] getHeight]]
set per_row [expr {[llength $row_buffers] / 2}]
set pair_pitch [expr {$tile_width / ($per_row / 2)}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
if {$channel < 4 * $macro_halo} {
  error "floorplan: pin channel of $channel um is too narrow"
}

set far_y $flipped_offset
set near_y [snap_down [expr {$tile_height - $interface_band - $macro_height}] $row_track_step]
set gather_band [expr {$near_y - $far_y - $macro_height}]
puts [format "macros: pair pitch %.3f um, pin channel %.3f um, gather band %.3f um" \
  $pair_pitch $channel $gather_band]

# Row buffers
# Banks 0 to 3 form the near row and banks 4 to 7 the far row, each bank's
# three macros side by side. A pair shares the pin channel between its two
# macros, and every read-data pin faces the gather band.
foreach inst $row_buffers {
  if {![regexp $row_buffer_index [string map {\\ {}} [$inst getName]] -> bank index]} {
    error "floorplan: no bank and macro index in [$inst getName]"
  }
  set row [expr {$bank / ($banks / 2)}]
  set slot [expr {($bank % ($banks / 2)) * $macros_per_bank + $index}]
  set pair [expr {$slot / 2}]
  set right [expr {$slot % 2}]
  set x [expr {$pair * $pair_pitch + $right * ($macro_width + $channel)}]
  if {$row == 0} {
    set y $near_y
    set orient [expr {$right ? "R0" : "MY"}]
  } else {
    set y $far_y
    set orient [expr {$right ? "MX" : "R180"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Kernel macros
# A facing pair at the middle of the interface band, read pins down towards
# the lanes.
set kernels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $kernels]
set kernel_y [snap_up [expr {$near_y + $macro_height + $kernel_gap}] $row_track_step]
set kernel_left [expr {$tile_width / 2 - $channel / 2 - $macro_width}]
set kernel_right [expr {$tile_width / 2 + $channel / 2}]
place_macro -macro_name [[lindex $kernels 0] getName] -location [list $kernel_left $kernel_y] -orientation MY -exact
place_macro -macro_name [[lindex $kernels 1] getName] -location [list $kernel_right $kernel_y] -orientation R0 -exact

foreach inst [concat $row_buffers $kernels] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows within the halo are cut by the tap step. The pin channels carry the
# macros' wires to the gather band, so global placement keeps out of them.
# The blockage is soft, because the channel rows keep their end taps and
# legalization and repair may still put a few cells there, such as hold
# buffers next to the macro pins.
foreach inst [concat $row_buffers $kernels] {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  set y_low [expr {[$box yMin] / double($dbu)}]
  set y_high [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {R0 MX}} {
    set channel_low [expr {$x_low - $channel / 2}]
    set channel_high $x_low
  } else {
    set channel_low $x_high
    set channel_high [expr {$x_high + $channel / 2}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_low * $dbu)}] [$box yMin] \
    [expr {round($channel_high * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# Reserved M6 tracks
# Every third M6 track stays free for the top's buses, so the tile's router
# sees a blockage on each of them and the grid keeps its straps off them.
set reserved [$tech findLayer $reserved_layer]
set track_grid [$block findTrackGrid $reserved]
set track_origin [lindex [$track_grid getGridPatternY 0] 0]
set track_pitch [$reserved getPitchY]
set half_width [expr {[$reserved getWidth] / 2}]
set die_width [expr {round($tile_width * $dbu)}]
set reserved_count 0
for {set y $track_origin} {$y < round($tile_height * $dbu)} {incr y [expr {$reserved_stride * $track_pitch}]} {
  odb::dbObstruction_create $block $reserved 0 [expr {$y - $half_width}] $die_width [expr {$y + $half_width}]
  incr reserved_count
}
puts "reserved tracks: $reserved_count on $reserved_layer"

# Port band
odb::dbObstruction_create $block $reserved 0 [expr {round(($tile_height - $port_band) * $dbu)}] \
  $die_width [expr {round($tile_height * $dbu)}]

# Pins
# Every signal pin keeps its place of release 1.3 on M5 along the north
# edge, which faces the spine, so that the tile stays a drop-in for the top:
# the pixel input at the west, control and kernel writes in the middle,
# results at the east.
source $flow_dir/$level/pins.tcl
