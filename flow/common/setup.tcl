# Kit, libraries and design loading shared by every stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results $results/reports

source $flow_dir/$level/settings.tcl

set_thread_count $::env(THREADS)

# Options that the tools' hooks add to the repair commands
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
source $platform/liberty_suppressions.tcl

# Physical views
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  lappend kit_lefs $platform/lef/$macro.lef
}

# Libraries
# Placement works at the slow corner alone. A stage that sets corners to
# {slow typical fast} before this file loads all three, each with the SRAM
# views, which are typical only and serve every corner.
if {![info exists corners]} {
  set corners {slow}
}
set corner_files {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

foreach corner $corners {
  set libs {}
  set tag [dict get $corner_files $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    lappend libs $platform/lib/NLDM/$macro.lib
  }

  # Block views carry their corner in the file name.
  foreach lib $::env(EXTRA_LIBS) {
    if {[string match *_$corner.lib $lib]} {
      lappend libs $lib
    }
  }

  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

proc read_netlist {} {
  foreach lef [concat $::kit_lefs $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::level
  finish_load
}

# Routing layers need the tracks, which the floorplan makes.
proc read_stage {name} {
  read_db $::results/$name.odb
  finish_load
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Setup repair can remove a port's buffer when the port drove a second
# buffer before it, so every input without one gets it back. Inputs that
# have their buffer are passed by.
proc buffer_open_inputs {} {
  buffer_ports -inputs
}

# Buffers of the scan_en tree, from the port down
proc scan_enable_tree {} {
  set found {}
  set queue [list [get_nets -of_objects [get_ports scan_en]]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        lappend found $cell
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Extraction of a routed stage
# The stage's DEF is extracted in OpenROAD with the kit's rules and the via
# resistances of setRC.tcl, as sign-off extracts the layout, and the SPEF is
# read back for every corner, since the kit has one set of rules. The
# router's own extraction read 7% more wire capacitance, which put the flow's
# hold at the fast corner up to 6.6 ps above sign-off's at the tile's ends.
proc read_routed_parasitics {name} {
  set via_ohms {}
  set handle [open $::platform/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
      lappend via_ohms $via [expr {1000.0 * $kohms}]
    }
  }
  close $handle
  if {[llength $via_ohms] == 0} {
    error "read_routed_parasitics: no via resistance in $::platform/setRC.tcl"
  }

  file mkdir $::results/logs
  set script $::results/logs/extract_$name.[pid].tcl
  set handle [open $script w]
  foreach lef [concat $::kit_lefs $::env(EXTRA_LEFS)] {
    puts $handle [list read_lef $lef]
  }
  puts $handle [list read_def $::results/$name.def]
  puts $handle [list foreach {via ohms} $via_ohms {[[ord::get_db_tech] findLayer $via] setResistance $ohms}]
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle [list extract_parasitics -ext_model_file $::platform/rcx_patterns.rules]
  set partial $::results/$name.spef.[pid]
  puts $handle [list write_spef $partial]
  close $handle

  # Other stages may be reading the last SPEF, so the new one replaces it whole.
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script \
    > $::results/logs/extract_$name.log 2>@1
  if {![file exists $partial]} {
    error "read_routed_parasitics: extraction of $name wrote no SPEF, see $::results/logs/extract_$name.log"
  }
  file rename -force $partial $::results/$name.spef
  file delete $script

  if {[llength $::corners] == 1} {
    read_spef $::results/$name.spef
  } else {
    foreach corner $::corners {
      read_spef -corner $corner $::results/$name.spef
    }
  }
  reload_constraints
}

# Port budgets again on the present parasitics
# The constraints refer each port to the register nearest the mean clock
# arrival, picked when they are read. Read before the wires were known, they
# can pick a register some ps off the mean, which left the flow's hold at the
# tile's inputs 5 ps better than sign-off's.
proc reload_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Behind the tree the constraints take the port budgets from the registers'
# mean clock arrival, and the clocks are propagated.
proc finish_load {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  restrict_masters
}

# Approved masters
# The approved list is generated from the kit. Until it exists, the same three
# rules are applied here to the loaded Liberty so that no step can pick a
# banned cell in the meantime.
proc restrict_masters {} {
  set approved_file $::env(APPROVED_CELLS)
  if {[file exists $approved_file]} {
    set approved [dict create]
    set handle [open $approved_file]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && [string index $line 0] ne "#"} {
        dict set approved $line 1
      }
    }
    close $handle
    set banned {}
    foreach cell [get_lib_cells */*] {
      set name [get_name $cell]
      if {[is_macro_master $name]} {
        continue
      }
      if {![dict exists $approved $name]} {
        lappend banned $cell
      }
    }
  } else {
    set banned {}
    foreach cell [get_lib_cells */*_ASAP7_75t_*] {
      set name [get_name $cell]
      set inputs [llength [get_lib_pins -of_objects $cell -filter "direction == input"]]
      if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
      } elseif {[string match *xp* $name]} {
        lappend banned $cell
      } elseif {![get_property $cell is_sequential] && $inputs > 4} {
        lappend banned $cell
      } elseif {[get_property $cell is_sequential] && [string match *_SL $name]} {
        lappend banned $cell
      }
    }
  }
  if {[llength $banned] > 0} {
    set_dont_use $banned
  }
  puts "restrict_masters: [llength $banned] library cells barred"
}

proc is_macro_master {name} {
  return [expr {![string match *_ASAP7_75t_* $name]}]
}
