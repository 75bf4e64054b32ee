# Scan stage: plain flops become mux-D scan flops

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins
# SDFH has only QN. A flop with Q (DFFHQx4) gets an inverter behind its scan
# twin so that its loads keep their polarity.
set twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4 SDFHx4
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base vt]} {
    continue
  }
  if {![dict exists $twins $base]} {
    if {[string match DFF* $base]} {
      lappend kept "$master_name [$inst getName]"
    }
    continue
  }

  # SLVT flops are not approved, so their twins come from LVT.
  if {$vt eq "SL"} {
    set vt L
  }
  set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  if {$base eq "DFFHQx4"} {
    set output_net [[$inst findITerm Q] getNet]
  } else {
    set output_net [[$inst findITerm QN] getNet]
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group removeInst $inst
  }
  odb::dbInst_destroy $inst

  # The twin joins the flop's fence, if it had one.
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $data_net
  [$flop findITerm SE] connect $scan_enable
  if {$base eq "DFFHQx4"} {
    set inverted_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  } elseif {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  incr swapped
}

# Clock gate test enables
# Synthesis ties the SE pin of the gates it infers low. Every gate must open
# in shift, or the flops behind it never shift, so each SE goes to scan_en and
# the ties left without a load are removed.
set opened 0
set old_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  if {$old_net ne "NULL"} {
    $test_enable disconnect
    dict set old_nets [$old_net getName] $old_net
  }
  $test_enable connect $scan_enable
  incr opened
}
set ties_removed 0
foreach net [dict values $old_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr ties_removed
    }
  }
}

global_connect
puts "scan: $swapped flops swapped, $inverted with an inverter"
puts "scan: $opened clock gates opened by scan_en, $ties_removed ties removed"
foreach line $kept {
  puts "scan: not swapped, no twin: $line"
}

report_design_area
write_stage 2_scan
