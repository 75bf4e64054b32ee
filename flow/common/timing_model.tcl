# Timing model of a routed level at one corner, from its netlist and SPEF
#
# The models are written in the static timer, because the router's own
# models gave every output a second clock arc half a period later than any
# path of the layout.

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set views $::env(RESULTS_DIR)/views
set tag [dict get {slow SS typical TT fast FF} $corner]

# Libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(EXTRA_LIBS) {
  if {[string match *_$corner.lib $lib]} {
    read_liberty $lib
  }
}

read_verilog $views/$level.v
link_design $level

# Constraints without driving cells or the scan enable's case
# A model would count the driving cell of each input into every arc, and the
# parent gives the real drivers. scan_en is left free so that the model keeps
# the arcs to scan_out, which the parent times in both of its modes.
set handle [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[string match "set_case_analysis *" $line] && [string match "*scan_en*" $line]} {
    continue
  }
  lappend kept $line
}
close $handle
set model_sdc $views/${level}_$corner.sdc
set handle [open $model_sdc w]
puts $handle [join $kept "\n"]
close $handle

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $views/$level.spef
file delete $model_sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
