# Flat timing of the top with its tiles, one corner and one mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set tiles $::env(TILE_INSTANCES)
set_thread_count $::env(THREADS)

foreach name {TOP_NETLIST TILE_NETLIST SDC_FILE} {
  if {![file exists $::env($name)]} {
    error "flat_timing: $name $::env($name) does not exist"
  }
}
foreach path [concat $::env(TOP_SPEF) $::env(TILE_SPEF)] {
  if {![file exists $path]} {
    error "flat_timing: parasitics $path do not exist"
  }
}

# Libraries of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Both levels, linked as one design
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cva_top

# Clocks are ideal until the netlists carry a clock tree.
if {$::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The top's constraints derate only the SRAM it holds itself. The tiles'
# kernel SRAMs have typical views as well, so they get the same 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64}]

# Parasitics
if {$::env(TOP_SPEF) eq ""} {
  puts "flat_timing: no parasitics for the top, its wires count as zero"
} else {
  read_spef $::env(TOP_SPEF)
}
if {$::env(TILE_SPEF) eq ""} {
  puts "flat_timing: no parasitics for the tiles, their wires count as zero"
} else {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# Results
set handle [open $report w]
puts $handle "corner $corner"
puts $handle "mode $mode"
puts $handle "spef_top [expr {$::env(TOP_SPEF) eq "" ? "none" : $::env(TOP_SPEF)}]"
puts $handle "spef_tiles [expr {$::env(TILE_SPEF) eq "" ? "none" : $::env(TILE_SPEF)}]"
puts $handle "clocks [expr {$::env(PROPAGATED) ? "propagated" : "ideal"}]"

# Drivers without parasitics, counted for the top and for each tile
proc part_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::tiles ? $head : "top"}]
}
foreach part [concat top $tiles] {
  set drivers($part) 0
  set bare($part) 0
}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  incr drivers([part_of [get_full_name $pin]])
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "flat_timing: no list of unannotated drivers"
}
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    incr bare([part_of [string trim $line]])
  }
}
foreach part [concat top $tiles] {
  puts $handle "coverage_$part $drivers($part) $bare($part)"
}

# Insertion delay and spread of each clock over every sink of both levels,
# macros included, which sign-off counts for one level only
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  if {!$::env(PROPAGATED)} {
    puts $handle "latency_$name ideal"
    continue
  }
  with_output_to_variable text {report_clock_latency -clock $clock -digits 1}
  if {![regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $text -> low high spread]} {
    error "flat_timing: no latency of clock $name"
  }
  puts $handle "latency_$name $low $high $spread"
}

# scan_en into each tile
# The tile's constraints leave 4500 ps outside it for scan_en, counted from
# the mean clock arrival at its registers, so the arrival at the tile's first
# scan_en load is taken against that mean. A mode that holds scan_en by case
# analysis gives no arrival and no path.
proc worst_arrival {pins edge} {
  set worst ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [$path arrival]
      if {abs($arrival) > 1e-6} {
        continue
      }
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
  }
  return $worst
}

set clock_pins [all_registers -clock_pins]
foreach tile $tiles {
  set loads [get_pins -of_objects [get_nets $tile/scan_en] -filter "direction == input && is_hierarchical == false"]
  set arrival [worst_arrival $loads rise]
  set fall [worst_arrival $loads fall]
  if {$fall ne "" && ($arrival eq "" || $fall > $arrival)} {
    set arrival $fall
  }
  set sum 0.0
  set count 0
  foreach pin $clock_pins {
    if {![string match $tile/* [get_full_name $pin]]} {
      continue
    }
    set clock_arrival [worst_arrival [list $pin] rise]
    if {$clock_arrival ne ""} {
      set sum [expr {$sum + $clock_arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "flat_timing: no clocked register in $tile"
  }
  if {$arrival eq ""} {
    puts $handle "scan_en_outside_$tile none"
  } else {
    puts $handle "scan_en_outside_$tile [sta::format_time [expr {$arrival - $sum / $count}] 3]"
  }
}
foreach {check kind} {setup max hold min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $handle "scan_en_$check none"
  } else {
    puts $handle "scan_en_$check [sta::format_time [[lindex $ends 0] slack] 3]"
  }
}

foreach {check kind} {setup max hold min} {
  puts $handle "worst_$check [sta::worst_slack -$kind]"
  puts $handle "tns_$check [sta::total_negative_slack -$kind]"
  puts $handle "violations_$check [sta::endpoint_violation_count $kind]"
}
puts $handle "units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
close $handle

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.setup_paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths
puts "flat_timing: $corner $mode done"
