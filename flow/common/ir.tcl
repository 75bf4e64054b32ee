# Static drop of a routed stage at the typical corner

set stage $::env(STAGE)
set corners {typical}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/setup.tcl
read_stage $stage
read_routed_parasitics $stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 0.7

# Activity
# Every register toggles its data at the given rate, and every SRAM is read
# or written on each cycle, the worst case for the row buffer.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity

# SRAM power
# Each macro draws its Liberty clock power at the full clock rate plus the
# specification's allowance for its size.
set macro_power [dict create fakeram_256x64 1.4e-3 fakeram7_128x64 0.9e-3]
foreach inst [get_cells -hier -filter "ref_name =~ fakeram*"] {
  set total [expr {$macro_clock_power + [dict get $macro_power [get_property $inst ref_name]]}]
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $total
}

# Hardened blocks draw their own run's power at their supply pins.
if {[info exists block_power]} {
  foreach {master power} $block_power {
    foreach inst [get_cells -hier -filter "ref_name == $master"] {
      set_pdnsim_inst_power -inst [get_full_name $inst] -power $power
    }
  }
}

# The kit gives M8 and M9 no resistance, which stops the analysis. Sign-off
# reads them at 0.4 ohm a square, like M7, so they get that here too.
set tech [ord::get_db_tech]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# Sources
# A block is fed at its own supply pins, on their highest layer. The top is
# fed at the bump feed points that sign-off takes, each a square of the strap
# width on the strap under a pad.
proc write_sources {net_name file} {
  set volts [expr {$net_name eq "VDD" ? $::supply : 0.0}]
  set handle [open $file w]
  set count 0
  if {[info exists ::bump_sources]} {
    set in_net 0
    set source [open $::bump_sources]
    while {[gets $source line] >= 0} {
      if {[regexp {^(\w+) = \[} $line -> name]} {
        set in_net [expr {$name eq $net_name}]
      } elseif {$in_net && [regexp {^\s*\["\w+", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $::m9_strap_width $volts]
        incr count
      }
    }
    close $source
  } else {
    set bterm [$::block findBTerm $net_name]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {[$box getDX] / double($::dbu)}] $volts]
        incr count
      }
    }
  }
  close $handle
  if {$count == 0} {
    error "ir: no sources for $net_name"
  }
  return $count
}

set report [open $results/reports/${stage}_ir.rpt w]
puts $report "stage $stage, typical corner, activity $ir_activity"
foreach net_name {VDD VSS} {
  set sources $results/reports/${stage}_${net_name}_sources.csv
  set count [write_sources $net_name $sources]
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  with_output_to_variable text [list analyze_power_grid -net $net_name -vsrc $sources \
    -voltage_file $results/reports/${stage}_${net_name}_voltage.csv]
  puts $text
  if {![regexp {Worstcase IR drop[^:]*:\s*([-0-9.e]+)\s*V} $text -> drop]} {
    if {![regexp {(?i)worst[^\n]*drop[^\n]*?([0-9.]+e?-?[0-9]*)\s*V} $text -> drop]} {
      error "ir: no drop found for $net_name in the analysis output"
    }
  }
  puts $report [format "%s: %d sources, worst drop %.2f mV, %.2f%% of %.2f V" \
    $net_name $count [expr {1e3 * abs($drop)}] [expr {100 * abs($drop) / $supply}] $supply]
}
report_power > $results/reports/${stage}_power.rpt
close $report
