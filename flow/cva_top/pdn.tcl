# Top power grid: rails and M5 straps for the spine, M7 straps onto the
# tiles' supply pins, and the M8 and M9 mesh under the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells and mesh
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset [expr {$m5_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch \
  -offset [expr {$m8_strap_pitch / 4}]

# M9 under the bumps
# The bumps stand on a 25 um lattice centred on the die, VDD in the even
# columns and VSS in the odd ones, so a group of M9 straps runs under every
# column and carries that column's rail alone.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set column_step [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $bump_pad) / $column_step + 1e-9)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $column_step) / 2}]
foreach shift $m9_strap_shifts {
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $bump_pitch \
    -spacing [expr {$column_step - $m9_strap_width}] -offset [expr {$first_column + $shift}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The M6 and M7 pads of the stack take the via array's size, and M6 allows
# 0.64 um at most, so the array keeps to six rows (0.444 um) of the 1.6 um
# strap.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# The tile's M6 supply pins sit at its middle plus whole strap pitches (VDD)
# and half a pitch over (VSS), so the same offset from each copy's outline
# finds them in every orientation.
set tile_width [expr {double([[[ord::get_db] findMaster $tile_master] getWidth]) / $dbu}]
set m7_offset [expr {fmod($tile_width / 2, $m7_strap_pitch)}]
if {$m7_offset < $m7_strap_width} {
  set m7_offset [expr {$m7_offset + $m7_strap_pitch}]
}
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -starts_with POWER
add_pdn_stripe -grid tiles -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_offset
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078

# Kernel macros
define_pdn_grid -name kernels -voltage_domains CORE -macro -cells $kernel_master -halo $macro_halo
add_pdn_connect -grid kernels -layers {M4 M5}

pdngen
