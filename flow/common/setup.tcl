# Kit, libraries and design loading shared by every stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set results $::env(RESULTS_DIR)
file mkdir $results $results/reports

source $flow_dir/$level/settings.tcl

set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Libraries at the slow corner
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  lappend kit_lefs $platform/lef/$macro.lef
}

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  lappend slow_libs $platform/lib/NLDM/$macro.lib
}

foreach lib $slow_libs {
  read_liberty $lib
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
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

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc finish_load {} {
  read_sdc $::env(SDC_FILE)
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
