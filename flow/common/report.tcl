# Timing, area and congestion of a saved stage at the slow corner

set stage $::env(STAGE)
set built_tree [expr {[scan $stage %d] >= 7}]
set routed [expr {[scan $stage %d] >= 8}]
if {$built_tree} {
  set corners {slow typical fast}
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/clock.tcl
read_stage $stage

# Parasitics
# Routed stages are extracted, earlier ones estimated from the placement.
if {$routed} {
  read_routed_parasitics $stage
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report [open $results/reports/$stage.rpt w]
proc out {text} {
  puts $::report $text
  puts $text
}

# Wire along a path
# Sums the Manhattan distance from each driver pin to the load after it on
# the data path, the least wire that the routed path can have.
proc report_group {title path_ends} {
  if {[llength $path_ends] == 0} {
    out "$title: no path found"
    return
  }
  set worst [lindex $path_ends 0]
  set pins {}
  foreach point [get_property $worst points] {
    lappend pins [get_property $point pin]
  }
  set wire 0.0
  set previous ""
  foreach pin $pins {
    if {$previous ne "" && [get_property $previous direction] eq "output"} {
      set wire [expr {$wire + [distance $previous $pin]}]
    }
    set previous $pin
  }
  out [format "%s: slack %.1f ps, %s to %s, wire %.1f um, start to end %.1f um" \
    $title [expr {1e12 * [$worst slack]}] \
    [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] \
    $wire [distance [lindex $pins 0] [lindex $pins end]]]
}

proc distance {from to} {
  lassign [sta::pin_location $from] x0 y0
  lassign [sta::pin_location $to] x1 y1
  return [expr {1e6 * (abs($x1 - $x0) + abs($y1 - $y0))}]
}

out "stage $stage, corners $corners"
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach {check side} {setup -max hold -min} {
    out [format "%s %s: wns %.1f ps, tns %.1f ps" $corner $check \
      [worst_slack $side {*}$scene] [total_negative_slack $side {*}$scene]]
  }
}
if {$built_tree} {
  foreach line [report_clock_arrivals] {
    out $line
  }
}

# Named paths
# Each starts at a register or macro, since paths from scan_en to the same
# ends, bounded at several ns, would come first.
set row_buffers {}
set accumulators {}
if {[info exists row_buffer_master]} {
  set row_buffers [get_cells -hier -filter "ref_name == $row_buffer_master"]
  report_group "gather" [find_timing_paths -path_delay max -from $row_buffers -group_path_count 1]
  report_group "read address" [find_timing_paths -path_delay max -from [all_registers] \
    -to [get_pins -of_objects $row_buffers -filter "direction == input"] -group_path_count 1]
}
if {[info exists accumulator_registers]} {
  set accumulators [get_cells -hier $accumulator_registers]
  report_group "accumulator" [find_timing_paths -path_delay max -from [all_registers] -to $accumulators \
    -group_path_count 1]
}

# Area and threshold mix
set cells 0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
out [format "cells %d, cell area %.1f um2, macro area %.1f um2, utilization %.1f%%, SLVT %.1f%% of cells" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * $slvt / max($cells, 1)}]]
out [format "hold buffers %d, %.1f um2, %.2f%% of cell area" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / max($cell_area, 1e-9)}]]

# Congestion
# A routed stage gives the global router's last congestion file and the
# markers of the detailed router's own check. Earlier stages are routed
# globally in this session only, and nothing is saved. The router lists every
# gcell edge over its adjusted capacity in the congestion file.
proc count_congestion {file} {
  set edges 0
  set tracks 0
  if {[file exists $file]} {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr edges
        incr tracks $excess
      }
    }
    close $handle
  }
  return "$edges congested spots, $tracks tracks over the adjusted capacity"
}

if {$routed} {
  set route_stage [expr {[file exists $results/reports/${stage}_drc.rpt] ? $stage : "8_route"}]
  out "global route: [count_congestion $results/reports/${route_stage}_congestion.rpt]"
  set markers 0
  set handle [open $results/reports/${route_stage}_drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  out "detailed route: $markers markers"
} else {
  set congestion_file $results/reports/${stage}_congestion.rpt
  file delete $congestion_file
  global_route -allow_congestion -verbose -congestion_report_file $congestion_file
  out "global route: [count_congestion $congestion_file]"
}

close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {net fanout capacitance slew} > $results/reports/${stage}_paths.rpt
if {[llength $row_buffers] > 0} {
  report_checks -path_delay max -from $row_buffers -format full_clock_expanded \
    -fields {net fanout capacitance slew} > $results/reports/${stage}_gather.rpt
}
if {[llength $accumulators] > 0} {
  report_checks -path_delay max -to $accumulators -format full_clock_expanded \
    -fields {net fanout capacitance slew} > $results/reports/${stage}_accumulator.rpt
}
