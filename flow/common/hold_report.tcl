# Hold buffers by endpoint class, with each class's hold slack and clock
# arrivals in one mode at the slow and fast corners

set corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set report_file $::env(REPORT)
read_stage $stage

# Parasitics
# A routed stage reads the SPEF that the flow wrote for it, a placed one its
# placement estimate.
if {[file exists $results/$stage.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $results/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
reload_constraints

set block [ord::get_db_block]
set report [open $report_file w]
proc out {line} {
  puts $::report $line
  puts $line
}

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc is_register {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

# Class of a load pin
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* [$master getName]]} {
    return sram
  }
  if {[$master getName] eq $::tile_master_name} {
    return tile_input
  }
  if {[is_register $master]} {
    if {$pin eq "SI"} {
      return scan_in
    }
    return register_data
  }
  return logic
}

# Endpoints behind a hold buffer, through any hold buffers that follow it
proc buffer_endpoints {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found [list output_port [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend found [list [pin_class $load] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  return $found
}

set ::tile_master_name ""
if {[info exists tile_master]} {
  set ::tile_master_name $tile_master
}

# Buffers and their endpoints
# A buffer that feeds endpoints of several classes is shared out among them.
set classes {scan_in register_data tile_input sram logic output_port}
foreach class $classes {
  set buffers($class) 0.0
  set area($class) 0.0
  set endpoints($class) [dict create]
}
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set inst_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area [expr {$cell_area + $inst_area}]
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_count
  set hold_area [expr {$hold_area + $inst_area}]
  set ends [buffer_endpoints $inst]
  if {[llength $ends] == 0} {
    error "hold report: [$inst getName] drives no endpoint"
  }
  set share [expr {1.0 / [llength $ends]}]
  foreach end $ends {
    lassign $end class pin
    set buffers($class) [expr {$buffers($class) + $share}]
    set area($class) [expr {$area($class) + $share * $inst_area}]
    dict set endpoints($class) $pin 1
  }
}

out "hold buffers of $level at $stage, $mode mode"
out [format "%d hold buffers, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / max($cell_area, 1e-9)}] $cell_area]
out ""
out [format "%-14s %9s %9s %9s" class buffers um2 endpoints]
foreach class $classes {
  out [format "%-14s %9.1f %9.1f %9d" $class $buffers($class) $area($class) [dict size $endpoints($class)]]
}

# Clock arrival at a register's clock pin, early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

# Slack and arrivals of each class
# For endpoints with a buffer, the worst hold path at each corner gives its
# slack and its start (an input port, a tile's output, an SRAM or a register
# of the top). For a register start, the launch and capture clock pins give
# the clock arrival difference that the path must cover (capture late minus
# launch early, before the reconvergence credit of their common tree).
# Buffers ahead of logic are counted above and timed at the registers behind
# the logic.
proc start_kind {path} {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
    return [list port ""]
  }
  set cell [get_cells -of_objects $start]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return [list sram ""]
  }
  if {$master eq $::tile_master_name} {
    return [list tile ""]
  }
  return [list register [get_pins -quiet -of_objects $cell -filter "name == CLK"]]
}

set sample_limit 400
out ""
out [format "%-14s %-9s %-6s %8s %9s %9s %9s %9s" class start corner paths "worst ps" "median" "skew med" "skew max"]
foreach class {scan_in register_data tile_input sram} {
  set pins [dict keys $endpoints($class)]
  if {[llength $pins] == 0} {
    continue
  }
  set step [expr {max(1, [llength $pins] / $sample_limit)}]
  foreach corner $corners {
    foreach kind {port tile sram register} {
      set slacks($kind) {}
      set skews($kind) {}
    }
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
      set pin [lindex $pins $index]
      set paths [find_timing_paths -path_delay min -to [get_pins $pin] -scene $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      set path [lindex $paths 0]
      lassign [start_kind $path] kind launch_clock
      lappend slacks($kind) [get_property $path slack]
      set capture_clock [get_property $path endpoint_clock_pin]
      if {$launch_clock ne "" && $capture_clock ne ""} {
        set launch [clock_arrival $launch_clock $corner]
        set capture [clock_arrival $capture_clock $corner]
        if {$launch ne "" && $capture ne ""} {
          lappend skews($kind) [expr {[lindex $capture 1] - [lindex $launch 0]}]
        }
      }
    }
    foreach kind {port tile sram register} {
      if {[llength $slacks($kind)] == 0} {
        continue
      }
      set sorted [lsort -real $slacks($kind)]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
      if {[llength $skews($kind)] > 0} {
        set sorted_skews [lsort -real $skews($kind)]
        set skew_median [format %.1f [lindex $sorted_skews [expr {[llength $sorted_skews] / 2}]]]
        set skew_max [format %.1f [lindex $sorted_skews end]]
      } else {
        set skew_median -
        set skew_max -
      }
      out [format "%-14s %-9s %-6s %8d %9.1f %9.1f %9s %9s" $class $kind $corner [llength $sorted] \
        [lindex $sorted 0] $median $skew_median $skew_max]
    }
  }
}
out ""
out "Paths are sampled, at most $sample_limit endpoints a class; slack in ps."

close $report
