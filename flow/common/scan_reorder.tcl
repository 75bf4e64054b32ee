# Scan chains in clock-leaf order
#
# The stitch stage orders each chain by placement, before the clock tree
# exists, so neighbouring flops of a chain often hang on different leaves.
# Their scan-in paths are then short wires against the full skew between the
# leaves, and they take most of the hold buffers. Once the tree is built each
# chain is reordered so that the flops on one clock net follow each other.
# The chain keeps its flops, its ports and its clock, and a synchronizer's
# two stages stay together, first then second.

# Buffers and inverters between a net and the scan input that it reaches. From
# a port, a block's pin ends the walk too, where the port feeds a chain of the
# block.
proc chain_successor {net {from_port 0}} {
  set queue [list $net]
  set buffers {}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return [list $iterm $buffers]
      }
      if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
        return [list $iterm $buffers]
      }
      if {$from_port && [[$inst getMaster] isBlock]} {
        return [list $iterm $buffers]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc remove_unloaded_buffer {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$output getBTerms]] > 0} {
      return
    }
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }

    # Walk the chain from its port
    set found [chain_successor [$bterm getNet] 1]
    if {$found eq ""} {
      error "scan reorder: scan_in\[$chain\] reaches no scan input"
    }
    lassign $found head_iterm buffers
    set head_net [$head_iterm getNet]
    if {[string match scan_out_gate_* [[$head_iterm getInst] getName]]} {
      error "scan reorder: chain $chain holds no flop"
    }
    # Chains of the blocks pass through
    if {[[[$head_iterm getInst] getMaster] isBlock]} {
      continue
    }
    set flops {}
    set link_buffers {}
    set iterm $head_iterm
    while {![string match scan_out_gate_* [[$iterm getInst] getName]]} {
      set flop [$iterm getInst]
      lappend flops $flop
      set found [chain_successor [[$flop findITerm QN] getNet]]
      if {$found eq ""} {
        error "scan reorder: chain $chain ends at [$flop getName] without its output gate"
      }
      lassign $found iterm buffers
      lappend link_buffers {*}$buffers
      if {[llength $flops] > 100000} {
        error "scan reorder: chain $chain does not end"
      }
    }
    set tail_iterm $iterm

    # Units: single flops, and a synchronizer's stages as one
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      set name [$flop getName]
      if {[string first $::sync_first_stage $name] >= 0} {
        set second [lindex $flops [expr {$index + 1}]]
        set expected [string map [list $::sync_first_stage $::sync_second_stage] $name]
        if {$second eq "" || [$second getName] ne $expected} {
          error "scan reorder: $name is not followed by its second stage in chain $chain"
        }
        lappend units [list $index [list $flop $second]]
        incr index
      } else {
        lappend units [list $index [list $flop]]
      }
    }

    # Groups by clock net, in the order of their mean place in the old chain
    set groups [dict create]
    foreach unit $units {
      lassign $unit index members
      dict lappend groups [clock_net_name [lindex $members 0]] $unit
    }
    set keyed {}
    dict for {net members} $groups {
      set sum 0.0
      foreach unit $members {
        set sum [expr {$sum + [lindex $unit 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
      foreach unit [lindex $entry 1] {
        lappend order {*}[lindex $unit 1]
      }
    }
    if {[llength $order] != [llength $flops]} {
      error "scan reorder: chain $chain lost flops"
    }

    # Changes of clock net along the chain, before and after
    set before 0
    set after 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[clock_net_name [lindex $flops $index]] ne [clock_net_name [lindex $flops [expr {$index - 1}]]]} {
        incr before
      }
      if {[clock_net_name [lindex $order $index]] ne [clock_net_name [lindex $order [expr {$index - 1}]]]} {
        incr after
      }
    }
    incr total_before $before
    incr total_after $after

    # Stitch again
    # Buffers that repair put on the old links drive nothing once the links
    # move, and are removed.
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    $tail_iterm disconnect
    set previous $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail_iterm connect $previous
    foreach buffer [lreverse $link_buffers] {
      remove_unloaded_buffer $buffer
    }
    puts "scan reorder: chain $chain, [llength $flops] flops, clock net changes $before before, $after after"
  }
  puts "scan reorder: clock net changes along all chains, $total_before before, $total_after after"
}
