# Top outline, tile copies, kernel macros and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Outline
# Two tile rows around the spine and two tile columns around the channel.
set tile_lef [[$tech getDb] findMaster $tile_master]
set tile_width [um [$tile_lef getWidth]]
set tile_height [um [$tile_lef getHeight]]
set die_width [expr {2 * $tile_width + $channel_width}]
set die_height [expr {2 * $tile_height + $spine_height}]
set spine_low $tile_height
set spine_high [expr {$tile_height + $spine_height}]
set channel_low $tile_width
set channel_high [expr {$tile_width + $channel_width}]
puts [format "outline: %.3f x %.3f um, tiles %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# Every copy turns its port edge to the spine. The tiles reach the die edge,
# outside the core rows, so they are placed through the database.
set corners [dict create \
  R0 [list 0 0] \
  MX [list 0 $spine_high] \
  MY [list $channel_high 0] \
  R180 [list $channel_high $spine_high]]
foreach {name orient} $tile_orientations {
  set tile [$block findInst $name]
  lassign [dict get $corners $orient] x y
  $tile setOrient $orient
  $tile setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tile setPlacementStatus FIRM
  set box [$tile getBBox]
  puts [format "tile %s %s at (%.3f %.3f) (%.3f %.3f)" $name $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Kernel macros
# A facing pair in the middle of the spine, with the pin channel on the die's
# centre line.
set kernels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $kernel_master} {
    lappend kernels $inst
  }
}
if {[llength $kernels] != 2} {
  error "floorplan: found [llength $kernels] kernel macros"
}
set kernels [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $kernels]
set macro_width [um [[[lindex $kernels 0] getMaster] getWidth]]
set macro_height [um [[[lindex $kernels 0] getMaster] getHeight]]

# Rows are 0.27 um and M4 tracks 0.048 um, so an R0 or MY macro edge on a
# multiple of 2.16 um puts its pins on track.
set kernel_y [snap_down [expr {($spine_low + $spine_high - $macro_height) / 2}] 2.16]
set middle [expr {$die_width / 2}]
place_macro -macro_name [[lindex $kernels 0] getName] \
  -location [list [expr {$middle - $kernel_channel / 2 - $macro_width}] $kernel_y] -orientation MY -exact
place_macro -macro_name [[lindex $kernels 1] getName] \
  -location [list [expr {$middle + $kernel_channel / 2}] $kernel_y] -orientation R0 -exact
foreach inst $kernels {
  $inst setPlacementStatus FIRM
}
set blockage [odb::dbBlockage_create $block \
  [expr {round(($middle - $kernel_channel / 2) * $dbu)}] [expr {round($kernel_y * $dbu)}] \
  [expr {round(($middle + $kernel_channel / 2) * $dbu)}] [expr {round(($kernel_y + $macro_height) * $dbu)}]]
$blockage setSoft

# AHB registers
# The AHB-Lite slave and its registers are fenced into the middle of the
# spine, between the kernel macros and the channel that brings the AHB pins,
# rather than drawn up the channel by their pins.
foreach {module width height} $spine_fences {
  set region [odb::dbRegion_create $block $module]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round(($middle - $width / 2) * $dbu)}] [expr {round(($spine_high - $height) * $dbu)}] \
    [expr {round(($middle + $width / 2) * $dbu)}] [expr {round($spine_high * $dbu)}]
  set group [odb::dbGroup_create $region $module]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $module.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "fence $module: $members cells in $width x $height um"
}

# Pins
# Every signal pin keeps its place of release 1.3: cost input, clock and
# reset on the west edge at the spine, output on the east edge at the spine,
# the AHB-Lite port with its clock and reset on the north edge at the
# channel, and scan on the south edge at the channel.
source $flow_dir/$level/pins.tcl
