# Stitch stage: scan chains ordered by placement

source $::env(FLOW_DIR)/common/setup.tcl
read_stage 3_global_place

set block [ord::get_db_block]

# Clock root of a flop
# Walks back from the clock pin through buffers, inverters and clock gates to
# the port that feeds it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set source ""
    foreach name {CLK A} {
      set iterm [$driver findITerm $name]
      if {$iterm ne "NULL"} {
        set source $iterm
        break
      }
    }
    if {$source eq ""} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan cells by clock
# A synchronizer's two stages stay together, first then second, so that no
# chain ends on a first stage and the first stage drives nothing but its own
# second stage.
set units [dict create]
set paired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $paired $name]} {
    continue
  }
  set root [clock_root $inst]
  if {$root eq ""} {
    error "stitch: no clock port behind $name"
  }
  set members [list $inst]
  if {[string first $sync_first_stage $name] >= 0} {
    set second_name [string map [list $sync_first_stage $sync_second_stage] $name]
    set second [$block findInst $second_name]
    if {$second eq "NULL"} {
      error "stitch: no second stage $second_name for $name"
    }
    lappend members $second
    dict set paired $second_name 1
  } elseif {[string first $sync_second_stage $name] >= 0} {
    set first_name [string map [list $sync_second_stage $sync_first_stage] $name]
    if {[$block findInst $first_name] ne "NULL"} {
      continue
    }
  }
  dict lappend units $root [list {*}[location $inst] $members]
}

# Chain order
# Each clock's units are cut into vertical strips, one per chain. A chain runs
# down the west half of its strip and back up the east half, row band by row
# band, so it starts and ends near the ports on the north edge.
set band [expr {round($scan_band * [[ord::get_db_tech] getDbUnitsPerMicron])}]
proc serpentine {items band descending} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 1] / $band}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

set scan_enable [[$block findBTerm scan_en] getNet]
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]

set chain 0
foreach {clock count} $scan_domains {
  if {![dict exists $units $clock]} {
    error "stitch: no scan flops on clock $clock"
  }
  set items [lsort -integer -index 0 [dict get $units $clock]]
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach item $order {
      foreach flop [lindex $item 2] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
        incr length
      }
    }

    # The scan output is the last flop's output gated by scan_en, so that it
    # stays low in functional mode, where the chain's end holds data without
    # reset. The tie that held the port low is removed with its buffers.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    remove_dead_drivers $old_net
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $out_net
    $port connect $out_net
    set box [$port getBBox]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
    puts "stitch: chain $chain on $clock, $length flops"
    if {$length > $scan_chain_limit} {
      puts "stitch: chain $chain is longer than $scan_chain_limit flops"
    }
    incr chain
  }
}

write_stage 4_stitch
