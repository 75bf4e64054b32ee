# Release 1.3 at the top: the ID select into spares of group 19, routed in a
# scratch session where every other net is held as special wiring

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(START_DEF)

set block [ord::get_db_block]
source [file dirname [info script]]/changes.tcl

# Connectivity
proc find_iterm {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  return $iterm
}

foreach {inst_name pin_name net_name} $connections {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set iterm [find_iterm $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    puts "disconnect $inst_name/$pin_name from [$old getName]"
    $iterm disconnect
  }
  $iterm connect $net
  puts "connect $inst_name/$pin_name to $net_name"
}

# Held wiring
# A held net keeps its shapes as special wiring, which the router passes by
# and never moves. Nets whose pins changed are routed anew, except the
# tapped ones: they keep their wiring as fixed shapes of their own and get a
# new branch from the tap pin alone, so their other pins are set aside here.
proc hold_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set routed [concat $rerouted_nets $new_nets [dict keys $tapped_nets]]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [lsearch -exact $routed $name] >= 0} {
    continue
  }
  incr held_shapes [hold_shapes $net]
  $net setSpecial
  incr held
}
puts "held: $held nets, $held_shapes shapes"

foreach name $rerouted_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set set_aside {}
dict for {name tap} $tapped_nets {
  set net [$block findNet $name]
  puts "tap $name: [hold_shapes $net] shapes kept"
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin ne $tap && [lsearch -exact $tap_branch_pins $pin] < 0} {
      $iterm disconnect
      lappend set_aside [string map {\\ {}} $pin]
    }
  }
}

# Route
set reports $::env(RESULTS_DIR)/reports
set stage $::env(STAGE)
lassign [split $eco_layers -] bottom top
set_routing_layers -signal $eco_layers
global_route -verbose -congestion_report_file $reports/${stage}_congestion.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $reports/${stage}_scratch_drc.rpt

# The router marks the tapped nets' own wiring at the pins set aside, which
# are joined again in the spliced DEF. Any other marker stops the stage.
set handle [open $reports/${stage}_scratch_drc.rpt]
set markers 0
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    continue
  }
  incr markers
  set own 0
  foreach source $sources {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $tapped_nets $name]} {
      set own 1
    } elseif {![regexp {^iterm:(.*)$} $source -> pin] || [lsearch -exact $set_aside [string map {\\ {}} $pin]] < 0} {
      error "scratch route: marker beyond the tapped nets' set-aside pins: $line"
    }
  }
  if {!$own} {
    error "scratch route: marker without a tapped net: $line"
  }
}
close $handle
puts "scratch route: $markers markers, all at the tapped nets' set-aside pins"

write_def $::env(OUTPUT_DEF)
