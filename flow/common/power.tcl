# Power of a saved stage at the typical corner with the workload's activity
#
# Reads the stage's database with the kit's TT Liberty (RVT, LVT and SLVT
# NLDM, and the SRAMs' typical views), its parasitics (estimated from the
# placement before routing, extracted after), and the activity of a
# gate-level run of the same stage's netlist on the workload bench (a SAIF
# from scripts/power_sim.py). Reports the total, its internal, switching and
# leakage parts and the groups of the power breakdown, and writes the
# instance table and the figures in the form scripts/power_breakdown.py
# takes, beside the activity file it reads.
#
# Before CTS there is no clock tree: the clock port drives every sink on one
# ideal net, whose power no cell carries. A trial tree is then built in this
# session alone, as the clock stage builds it (the SRAM gates sized and put on
# a branch of their own, then the register tree), and is not saved. Its
# buffers take the activity of the gate or port that drives their branch.
#
# Environment: STAGE, ACTIVITY_SAIF, SAIF_SCOPE, POWER_OUT (folder of the
# table), and the layout environment of the level.

set stage $::env(STAGE)
set built_tree [expr {[scan $stage %d] >= 7}]
set routed [expr {[scan $stage %d] >= 8}]
set corners {typical}
if {$built_tree} {
  set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/clock.tcl
read_stage $stage

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# Trial tree of a placed stage
set trial_tree {}
if {!$built_tree} {
  set before [dict create]
  foreach inst [get_cells *] {
    dict set before [get_full_name $inst] 1
  }
  set gate_pins [macro_gate_pins]
  foreach pin $gate_pins {
    replace_cell [get_full_name [get_cells -of_objects $pin]] $macro_gate_cell
  }
  set root [insert_buffer -net clk -load_pins $gate_pins -buffer_cell [lindex $macro_root_cells end] \
    -buffer_name macro_clock_root -net_name macro_clock]
  set macro_net [get_full_name [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  clock_tree_synthesis -clk_nets $macro_net -buf_list $clock_buffer_cells -root_buf [lindex $clock_buffer_cells end]
  foreach name [concat [get_full_name $root] [branch_buffers $macro_net]] {
    set_cts_config -skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
  }
  foreach pin $gate_pins {
    set gate [get_cells -of_objects $pin]
    set_cts_config -skip_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]]
  }
  clock_tree_synthesis -buf_list $clock_buffer_cells -root_buf [lindex $clock_buffer_cells end] \
    -max_skew $max_clock_skew
  set_propagated_clock [all_clocks]
  foreach inst [get_cells *] {
    if {![dict exists $before [get_full_name $inst]]} {
      lappend trial_tree $inst
    }
  }
  puts "trial clock tree: [llength $trial_tree] cells"
}

# Parasitics
if {$routed} {
  if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
  } else {
    read_routed_parasitics $stage
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Activity of the workload run: every pin of the netlist, from the nets of
# the SAIF (scripts/power_sim.py check writes it as toggles a second and duty)
namespace eval ::so {}
source [file join [file dirname $::env(ACTIVITY_SAIF)] activity.tcl]
# The file gives toggles a second; the command takes them a user time unit.
set per_unit [sta::time_ui_sta 1.0]
proc set_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * $::per_unit}] -duty $duty
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * $per_unit}] -duty $duty
  }
}
foreach inst [get_cells *] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      set_pin_activity $pin {*}$::so::activity($name)
    }
  }
}

set handle [open $::env(ACTIVITY_SAIF)]
set head [read $handle 4000]
close $handle
if {![regexp {\(DURATION\s+(\d+)\)} $head -> duration] || ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $head -> scale unit]} {
  error "no DURATION or TIMESCALE in $::env(ACTIVITY_SAIF)"
}
set workload_ns [expr {$duration * $scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

# The trial tree's buffers take the activity of the nearest driver of their
# branch that the run annotated: a clock gate's output or the clock port.
proc annotated_source {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 1 && [info exists ::so::activity([get_full_name $port])]} {
        return $::so::activity([get_full_name $port])
      }
      return {}
    }
    set name [string map {\\ {} / .} [get_full_name $driver]]
    if {[info exists ::so::activity($name)]} {
      return $::so::activity($name)
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $pin] != 1} {
      return {}
    }
  }
  return {}
}

set trial_annotated 0
foreach inst $trial_tree {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  set source [annotated_source [lindex $input 0]]
  if {[llength $source] == 2} {
    incr trial_annotated
    foreach pin [get_pins -of_objects $inst] {
      set_pin_activity $pin {*}$source
    }
  }
}

# Clock network: from the clock ports through buffers and inverters, and
# through the clock gates from CLK to GCLK
set clock_ports {}
foreach name {clk hclk} {
  if {[llength [get_ports -quiet $name]] > 0} {
    lappend clock_ports $name
  }
}
set tree_cells [dict create]
set gate_cells [dict create]
set queue {}
foreach name $clock_ports {
  lappend queue [get_nets -of_objects [get_ports $name]]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      if {[get_property $load lib_pin_name] ne "CLK" || [dict exists $gate_cells $name]} {
        continue
      }
      dict set gate_cells $name 1
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_macro] \
        || [get_property $cell is_memory] || ![string match *_ASAP7_75t_* $master] \
        || [dict exists $tree_cells $name]} {
      continue
    } else {
      dict set tree_cells $name 1
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend queue [get_nets -of_objects $output]
    }
  }
}

# Groups and the instance table
proc macro_role {name} {
  if {[string match u_rowbuf.* $name]} { return "row buffer" }
  if {[string match u_kernel_store.* $name]} { return "kernel store" }
  if {[string match u_kernel.* $name]} { return "kernel" }
  return "other"
}

set groups [dict create]
set group_order {}
proc add_group {group values} {
  global groups group_order
  if {![dict exists $groups $group]} {
    dict set groups $group {0.0 0.0 0.0 0.0 0}
    lappend group_order $group
  }
  set entry [dict get $groups $group]
  set sum {}
  foreach a [lrange $entry 0 3] b $values {
    lappend sum [expr {$a + $b}]
  }
  lappend sum [expr {[lindex $entry 4] + 1}]
  dict set groups $group $sum
}
foreach group {"SRAM Liberty: row buffer" "SRAM Liberty: kernel" "SRAM Liberty: kernel store"
               registers "clock tree" "clock gates" "other logic"} {
  dict set groups $group {0.0 0.0 0.0 0.0 0}
  lappend group_order $group
}

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set unannotated 0
set on_clock 0
set pins_seen 0
set macros [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[is_physical $master]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list $name $master {*}$power] \t]
  if {[get_property $inst is_memory] || [string match fakeram* $master]} {
    add_group "SRAM Liberty: [macro_role $name]" $power
    dict incr macros $master
  } elseif {![string match *_ASAP7_75t_* $master]} {
    add_group "blocks (own Liberty view)" $power
  } elseif {[string match ICG* $master]} {
    add_group "clock gates" $power
  } elseif {[get_property $inst is_sequential]} {
    add_group registers $power
  } elseif {[dict exists $tree_cells [get_full_name $inst]]} {
    add_group "clock tree" $power
  } else {
    add_group "other logic" $power
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      continue
    }
    incr pins_seen
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock"} {
      incr on_clock
    } elseif {$origin ne "user"} {
      incr unannotated
    }
  }
}
close $table

# The netlist as analysed, with the trial tree of a placed stage, for the breakdown's units
write_verilog $out_dir/analysed.v

# Report
set report [open $results/reports/${stage}_power.rpt w]
proc out {text} {
  puts $::report $text
  puts $text
}
set total {0.0 0.0 0.0 0.0}
dict for {group entry} $groups {
  set sum {}
  foreach a $total b [lrange $entry 0 3] {
    lappend sum [expr {$a + $b}]
  }
  set total $sum
}
out "stage $stage, corner typical, parasitics [expr {$routed ? {extracted} : {estimated from the placement}}]"
out "activity $::env(ACTIVITY_SAIF) (scope $::env(SAIF_SCOPE)), [format %.2f $workload_ns] ns"
# Pins of the free-running clock network keep the clock's own activity,
# which the timer puts before any other.
out [format "pins: %d annotated by the run, %d on the free-running clock network at the clock's activity, %d with neither" \
  [expr {$pins_seen - $unannotated - $on_clock}] $on_clock $unannotated]
if {$unannotated > 0.01 * $pins_seen} {
  error "$unannotated of $pins_seen pins have no activity from the run"
}
if {!$built_tree} {
  out "clock tree: a trial tree of [llength $trial_tree] cells built in this session, not saved; $trial_annotated of them take their branch's activity"
}
out [format "%-28s %9s %11s %11s %11s %11s" group instances "internal mW" "switching mW" "leakage mW" "total mW"]
foreach group $group_order {
  set entry [dict get $groups $group]
  if {[lindex $entry 4] == 0} {
    continue
  }
  out [format "%-28s %9d %11.3f %11.3f %11.3f %11.3f" $group [lindex $entry 4] \
    [expr {1e3 * [lindex $entry 0]}] [expr {1e3 * [lindex $entry 1]}] \
    [expr {1e3 * [lindex $entry 2]}] [expr {1e3 * [lindex $entry 3]}]]
}
out [format "%-28s %9s %11.3f %11.3f %11.3f %11.3f" "total (Liberty)" "" \
  [expr {1e3 * [lindex $total 0]}] [expr {1e3 * [lindex $total 1]}] \
  [expr {1e3 * [lindex $total 2]}] [expr {1e3 * [lindex $total 3]}]]
close $report

# Figures for the breakdown
set summary [open $out_dir/summary.json w]
puts $summary [format "{\"figures\": {\"liberty_mw\": %.9f, \"internal_power_mw\": %.9f, \"switching_power_mw\": %.9f, \"leakage_power_mw\": %.9f, \"workload_ns\": %.4f}, \"stage\": \"%s\", \"macros\": {%s}}" \
  [expr {1e3 * [lindex $total 3]}] [expr {1e3 * [lindex $total 0]}] [expr {1e3 * [lindex $total 1]}] \
  [expr {1e3 * [lindex $total 2]}] $workload_ns $stage \
  [join [lmap {master count} $macros {format "\"%s\": %d" $master $count}] ", "]]
close $summary
