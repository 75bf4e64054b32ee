# Macro clock branch and clock arrival measures

# Clock pins of the SRAM clock gates
proc macro_gate_pins {} {
  set gate_pins {}
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fakeram*"] -filter "name == clk"] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {![string match ICG* [get_property $gate ref_name]]} {
      error "clock: [get_full_name $pin] is driven by [get_full_name $gate], not by a clock gate"
    }
    lappend gate_pins [get_pins -of_objects $gate -filter "name == CLK"]
  }
  return $gate_pins
}

proc macro_clock_pins {} {
  return [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fakeram*"] -filter "name == clk"]
}

# Mean rising clock arrival at pins, midway between early and late
proc mean_pin_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock: no clock arrival at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Buffers of the branch below its root
proc branch_buffers {net_name} {
  set found {}
  set queue [list [get_nets $net_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] in $::clock_buffer_cells} {
        lappend found [get_full_name $cell]
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Tree nets from the clock port down, with the arrival at each driver
proc clock_tree_nets {corner skip_net} {
  set found {}
  set port_net [get_nets -of_objects [get_ports clk]]
  set queue [list $port_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[get_full_name $net] eq $skip_net} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set arrival 0.0
    } else {
      set arrival [mean_pin_arrival $driver $corner]
    }
    lappend found [list [get_full_name $net] $arrival]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell ref_name] in $::clock_buffer_cells} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Root of the branch onto a tree net
# The branch's delay is measured with each root cell, and the tree net and
# root cell whose sum comes nearest to the planned lead at the slow corner
# are taken. The next pairs are tried only if the measured lead misses.
proc hang_macro_branch {root_name macro_net} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  set registers [mean_clock_arrival clk slow]

  set delays {}
  foreach cell $::macro_root_cells {
    replace_cell $root_name $cell
    estimate_parasitics -placement
    set delay [expr {[mean_pin_arrival [macro_clock_pins] slow] - [mean_pin_arrival [get_pins $root_name/A] slow]}]
    lappend delays $cell $delay
    puts [format "macro branch: %.1f ps from the root through %s" $delay $cell]
  }

  set choices {}
  foreach entry [clock_tree_nets slow $macro_net] {
    lassign $entry net arrival
    foreach {cell delay} $delays {
      set lead [expr {$registers - $arrival - $delay}]
      lappend choices [list [expr {abs($lead - $::macro_clock_lead)}] $net $cell]
    }
  }
  set choices [lsort -real -index 0 $choices]

  set best {}
  foreach choice [lrange $choices 0 9] {
    lassign $choice gap net cell
    $input disconnect
    $input connect [$block findNet $net]
    replace_cell $root_name $cell
    estimate_parasitics -placement
    set lead [expr {[mean_clock_arrival clk slow] - [mean_pin_arrival [macro_clock_pins] slow]}]
    puts [format "macro branch: root %s on %s, lead %.1f ps" $cell $net $lead]
    if {$best eq "" || abs($lead - $::macro_clock_lead) < [lindex $best 0]} {
      set best [list [expr {abs($lead - $::macro_clock_lead)}] $net $cell]
    }
    if {abs($lead - $::macro_clock_lead) <= $::macro_clock_tolerance} {
      break
    }
  }
  lassign $best gap net cell
  if {[[$input getNet] getName] ne $net || [[$root getMaster] getName] ne $cell} {
    $input disconnect
    $input connect [$block findNet $net]
    replace_cell $root_name $cell
    estimate_parasitics -placement
  }
  puts "macro branch: root $cell on $net"
}

# Clock arrivals of each corner into the stage report
proc report_clock_arrivals {} {
  set lines {}
  foreach corner $::corners {
    set registers [mean_clock_arrival clk $corner]
    set macros [mean_pin_arrival [macro_clock_pins] $corner]
    lappend lines [format "clock %s: registers %.1f ps, macros %.1f ps, macros lead by %.1f ps" \
      $corner $registers $macros [expr {$registers - $macros}]]
  }
  return $lines
}
