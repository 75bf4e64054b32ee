# Endpoints of a routed release under a setup limit, one level and corner a session

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
set limit $::env(SLACK_LIMIT)
set tiles $::env(TILE_INSTANCES)

# Inputs
set needed [dict get [list \
  cva_tile [list $::env(TILE_NETLIST) $::env(TILE_SPEF)] \
  cva_top [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_VIEWS)/cva_tile_$corner.lib] \
  flat [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF)]] $level]
foreach path [concat $needed $::env(SDC_FILES)] {
  if {![file exists $path]} {
    error "grade_timing: $path does not exist"
  }
}

# Libraries of the corner
# The kit's libraries warn on a timing group of an output port in every cell.
suppress_msg 1212
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Netlists
# The top alone reads the tile as its timing view, the flat session as its
# netlist.
switch $level {
  cva_tile {
    read_verilog $::env(TILE_NETLIST)
    link_design cva_tile
  }
  cva_top {
    read_liberty $::env(TILE_VIEWS)/cva_tile_$corner.lib
    read_verilog $::env(TOP_NETLIST)
    link_design cva_top
  }
  flat {
    read_verilog $::env(TILE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design cva_top
  }
  default {
    error "grade_timing: unknown level $level"
  }
}

# Parasitics
# They come before the constraints, so that the port budgets refer to a register
# picked with its wire delays, as in sign-off.
if {$level eq "cva_tile"} {
  read_spef $::env(TILE_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
}
if {$level eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# Constraints
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {abs([get_property [get_clocks clk] period] - $::env(PERIOD)) > 0.001} {
  error "grade_timing: the constraints give clk a period of [get_property [get_clocks clk] period], not $::env(PERIOD)"
}

# Checks as sign-off sets them
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's constraints derate only the SRAM it holds itself. The tiles'
# kernel SRAMs have typical views as well, so they get the same 10%.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64}]
}

report_parasitic_annotation

# Summary
set handle [open $out/$level.$corner.summary w]
puts $handle "level $level"
puts $handle "corner $corner"
puts $handle "period [get_property [get_clocks clk] period]"
foreach {check kind} {setup max hold min} {
  puts $handle "worst_$check [sta::worst_slack -$kind]"
  puts $handle "tns_$check [sta::total_negative_slack -$kind]"
  puts $handle "violations_$check [sta::endpoint_violation_count $kind]"
}
puts $handle "units [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
close $handle

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/$level.$corner.hold_paths
if {$corner ne "slow"} {
  puts "grade_timing: $level $corner done"
  exit
}

# Every setup end under the limit with the start of its worst path
proc pin_name {point} {
  get_full_name [get_property $point pin]
}

proc clock_name {clock} {
  expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}
}

set handle [open $out/$level.$corner.ends w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $limit]
foreach end $ends {
  set points [get_property $end points]
  puts $handle [format "%.1f\t%s\t%s\t%s\t%s\t%s" [get_property $end slack] [pin_name [lindex $points end]] \
    [pin_name [lindex $points 0]] [clock_name [get_property $end startpoint_clock]] \
    [clock_name [get_property $end endpoint_clock]] [$end check_role]]
}
close $handle

# Named paths
# Each line gives the worst path's slack, the clock latency at its launch and
# capture pins as the check takes them, the late latency at the capture pin
# for comparing the two branches at the same derate, and the arrival at each
# pin along the path.
set named [open $out/$level.$corner.named w]
set reports $out/$level.$corner.named_paths
file delete $reports

# The launch latency is read from the report, at the first line that names
# the start's instance, which is its clock pin when it is a register or macro.
# A later search frees the path ends, so each is read before the report.
proc named {title args} {
  set found [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $found] == 0} {
    puts $::named "$title\tnone"
    return
  }
  set end [lindex [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $found] 0]
  set slack [get_property $end slack]
  set capture 0.0
  set capture_path [$end target_clk_path]
  if {$capture_path ne "NULL"} {
    set capture [sta::time_sta_ui [expr {[$capture_path arrival] - [[$end target_clk_edge] time]}]]
  }
  set late 0.0
  set clock_pin [get_property $end endpoint_clock_pin]
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]]
  }
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set arrivals ""
  foreach point $points {
    append arrivals [format "\t%s %.1f" [pin_name $point] [get_property $point arrival]]
  }

  sta::redirect_string_begin
  report_checks -path_delay max -through $start_pin -to $end_pin \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set handle [open $::reports a]
  puts $handle "## $title\n$text"
  close $handle

  set start [get_full_name $start_pin]
  set instance [string range $start 0 [expr {[string last / $start] - 1}]]
  set launch 0.0
  foreach report_line [split $text "\n"] {
    if {$instance ne "" && [string first "$instance/" $report_line] >= 0} {
      regexp {([-\d.]+)\s+[\^v]\s} $report_line -> launch
      break
    }
  }
  puts $::named [format "%s\t%.1f\tlaunch %.1f\tcapture %.1f\tcapture late %.1f%s" \
    $title $slack $launch $capture $late $arrivals]
}

# Tile paths, in the tile alone and in each tile of the flat design
proc tile_cells {prefix pattern} {
  get_cells -quiet $prefix$pattern
}

if {$level eq "cva_tile"} {
  set prefixes [list ""]
} elseif {$level eq "flat"} {
  set prefixes [lmap tile $tiles { string cat $tile / }]
} else {
  set prefixes {}
}
foreach prefix $prefixes {
  set row_buffers [get_cells -hier -filter "ref_name == fakeram_256x64 && full_name =~ ${prefix}u_rowbuf*"]
  named "${prefix}gather" -from $row_buffers -to [tile_cells $prefix u_gather.operands*]
  named "${prefix}row-buffer inputs" -to [get_pins -of_objects $row_buffers -filter "direction == input"]
  named "${prefix}multiplier" -to [tile_cells $prefix g_lane*.u_lane.product*]
  named "${prefix}accumulator back" -to [tile_cells $prefix g_lane*.u_lane.back*]
  named "${prefix}accumulator front" -to [tile_cells $prefix g_lane*.u_lane.front*]
  named "${prefix}requantizer" -to [tile_cells $prefix u_requant.*]
}
if {$level eq "cva_tile"} {
  named "chain end out" -to [get_ports scan_out*]
  named "chain end in" -from [get_ports scan_in*]
  named "tile inputs" -from [get_ports {pix_* kern_* ctl_* res_ready rst_n}]
  named "tile outputs" -to [get_ports {pix_ready ctl_busy res_valid res_data*}]
}

# Top paths, at the top alone and flat
if {$level ne "cva_tile"} {
  foreach tile $tiles {
    named "$tile pix_ready" -through [get_pins $tile/pix_ready]
    named "$tile pix_ready to fork clock gates" -through [get_pins $tile/pix_ready] \
      -to [get_pins {u_*_fork.u_*_gate.u_icg/ENA}]
    named "$tile pix_ready to stage clock gates" -through [get_pins $tile/pix_ready] \
      -to [get_pins {u_*_stage.u_*_gate.u_icg/ENA}]
    named "$tile pix_ready to registers" -through [get_pins $tile/pix_ready] -to [all_registers -data_pins]
  }
  named "soft-argmin s2 sums" -to [get_cells u_output.u_softargmin.s2_*]
  named "soft-argmin s3_moment" -to [get_cells u_output.u_softargmin.s3_moment*]
  named "cost input" -from [get_ports {cost_valid cost_data*}]
  named "cost_ready" -to [get_ports cost_ready]
  named "result output" -to [get_ports {out_valid out_data*}]
  named "out_ready" -from [get_ports out_ready]
  named "clk to hclk" -from [get_clocks clk] -to [get_clocks hclk]
  named "hclk to clk" -from [get_clocks hclk] -to [get_clocks clk]
  named "rst_n" -from [get_ports rst_n]
  named "chain end out" -to [get_ports scan_out*]
  named "chain end in" -from [get_ports scan_in*]
}
close $named
puts "grade_timing: $level $corner done"
