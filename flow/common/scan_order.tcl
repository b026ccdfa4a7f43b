source $::env(FLOW_DIR)/common/scan_chains.tcl

proc scan_net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# chains of this level, by their output buffers
set scan_chain_list {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^scan_out_buffer_([0-9]+)$} [$inst getName] -> chain]} {
    lappend scan_chain_list $chain
    dict set scan_output_buffers $chain $inst
  }
}
set scan_chain_list [lsort -integer $scan_chain_list]
if {[llength $scan_chain_list] == 0} {
  error "scan order: no scan output buffer"
}

# head of each chain, the net that its scan input reaches the first flop on, through its port cells
foreach chain $scan_chain_list {
  set net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set head NULL
  for {set step 0} {$step < 8 && $head eq "NULL"} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        set head $net
      } elseif {[llength [$net getITerms]] == 1 && [regexp {^(BUF|HB)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set net $next
    if {$net eq "NULL"} {
      break
    }
  }
  if {$head eq "NULL"} {
    error "scan order: scan_in\[$chain\] reaches no scan input through its port cells"
  }
  dict set scan_heads $chain $head
}

# flops read through a buffer of their own, which stays
foreach inst [$scan_block getInsts] {
  if {![$inst isDoNotTouch] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_net_driver [[$inst findITerm A] getNet]]
  if {$source ne "NULL" && [string match SDFH* [[$source getMaster] getName]]} {
    dict set scan_taps [$source getName] [[$inst findITerm Y] getNet]
  }
}

# the write lanes' launch flops are kept from repair, and are freed while their scan inputs are joined again
set scan_kept_insts {}
set scan_kept_nets {}
foreach inst [$scan_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
    lappend scan_kept_insts $inst
    $inst setDoNotTouch 0
    set net [[$inst findITerm SI] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend scan_kept_nets [$net getName]
      $net setDoNotTouch 0
    }
  }
}
dict for {flop net} $scan_taps {
  if {[$net isDoNotTouch]} {
    lappend scan_kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# old chains taken apart: scan inputs, lockup latches, output buffers, and the repair buffers left with no load
# nets go by name, since one can be met again after it is destroyed
set scan_loose {}
set scan_lockups {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
      lappend scan_loose [[$iterm getNet] getName]
      $iterm disconnect
    }
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend scan_lockups $inst
  }
}
foreach inst $scan_lockups {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend scan_loose [$net getName]
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
dict for {chain buffer} $scan_output_buffers {
  set iterm [$buffer findITerm A]
  lappend scan_loose [[$iterm getNet] getName]
  $iterm disconnect
}
set scan_head_names [lmap net [dict values $scan_heads] {$net getName}]
set scan_removed 0
while {[llength $scan_loose] > 0} {
  set scan_loose [lassign $scan_loose name]
  set net [$scan_block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || $name in $scan_head_names} {
    continue
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "NULL" && ![$driver isDoNotTouch] && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend scan_loose [[$iterm getNet] getName]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $driver
    incr scan_removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# the clock that each flop's pin takes: the gate or gate copy that drives it, and the leaf above that
proc scan_clock_keys {inst} {
  set cluster [scan_net_driver [[$inst findITerm CLK] getNet]]
  set leaf $cluster
  if {$cluster ne "NULL" && [string match ICG* [[$cluster getMaster] getName]]} {
    set leaf [scan_net_driver [[$cluster findITerm CLK] getNet]]
  }
  list [expr {$cluster eq "NULL" ? "" : [$cluster getName]}] [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]
}

proc scan_center {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# nearest neighbour path through the items ({item x y} each) from a point; returns the items and the end point
proc scan_nearest_path {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  list $order $x $y
}

# a domain's flops leaf by leaf, in a snake over the leaves' centres, and within a leaf its ungated flops first,
# then gate by gate, so that most hops stay under one gate, and a hop that leaves a leaf comes from a gated flop,
# whose clock is late, into the ungated flops of the next leaf, whose clock is early
# each group is run through nearest first, from where the chain stands
proc scan_tree_order {flops} {
  set leaves [dict create]
  foreach flop $flops {
    lassign [scan_clock_keys [lindex $flop 0]] cluster leaf
    dict lappend leaves $leaf [list $cluster $flop]
  }
  set leaf_items {}
  dict for {leaf members} $leaves {
    lappend leaf_items [list $leaf {*}[scan_center [lmap member $members {lindex $member 1}]]]
  }
  set order {}
  set x [lindex $leaf_items 0 1]
  set y [lindex $leaf_items 0 2]
  foreach leaf [scan_snake_order $leaf_items] {
    set clusters [dict create]
    foreach member [dict get $leaves $leaf] {
      lassign $member cluster flop
      if {$cluster eq $leaf} {
        set cluster ""
      }
      dict lappend clusters $cluster $flop
    }
    if {[dict exists $clusters ""]} {
      lassign [scan_nearest_path [dict get $clusters ""] $x $y] part x y
      lappend order {*}$part
      dict unset clusters ""
    }
    while {[dict size $clusters] > 0} {
      set nearest ""
      set nearest_distance -1
      dict for {cluster members} $clusters {
        foreach flop $members {
          set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
          if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $cluster
            set nearest_distance $distance
          }
        }
      }
      lassign [scan_nearest_path [dict get $clusters $nearest] $x $y] part x y
      lappend order {*}$part
      dict unset clusters $nearest
    }
  }
  return $order
}

set scan_domain_map [scan_domains]
set scan_domain_order [scan_domain_names $scan_domain_map]
set scan_sequence {}
set scan_flop_domain [dict create]
foreach domain $scan_domain_order {
  foreach inst [scan_keep_synchronizers_together [scan_tree_order [dict get $scan_domain_map $domain]]] {
    lappend scan_sequence $inst
    dict set scan_flop_domain $inst $domain
  }
}

lassign [scan_connect $scan_chain_list $scan_heads $scan_sequence $scan_flop_domain $scan_output_buffers] \
  scan_lines scan_lockup_lines
foreach inst $scan_kept_insts {
  $inst setDoNotTouch 1
}
foreach name $scan_kept_nets {
  set net [$scan_block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
global_connect

# hops by the clock they cross
set scan_hops [dict create cluster 0 leaf 0 across 0]
foreach chain_start [scan_bounds $scan_sequence [llength $scan_chain_list]] {
  dict set scan_chain_starts $chain_start 1
}
set previous_keys {}
set index 0
foreach inst $scan_sequence {
  set keys [scan_clock_keys $inst]
  if {$index > 0 && ![dict exists $scan_chain_starts $index]} {
    if {[lindex $keys 0] eq [lindex $previous_keys 0] && [lindex $keys 0] ne [lindex $keys 1]} {
      dict incr scan_hops cluster
    } elseif {[lindex $keys 1] eq [lindex $previous_keys 1]} {
      dict incr scan_hops leaf
    } else {
      dict incr scan_hops across
    }
  }
  set previous_keys $keys
  incr index
}

file mkdir $flow_results/reports
scan_report $flow_results/reports/scan_chains.txt $scan_lines $scan_lockup_lines
set scan_lengths [lmap line $scan_lines {lindex $line 1}]
puts [format "scan order: %d chains of %d to %d flops, %d lockup latches, %d chain buffers removed,\
 hops %d within a gate's cluster, %d within a leaf, %d across leaves" [llength $scan_chain_list] \
  [tcl::mathfunc::min {*}$scan_lengths] [tcl::mathfunc::max {*}$scan_lengths] [llength $scan_lockup_lines] \
  $scan_removed [dict get $scan_hops cluster] [dict get $scan_hops leaf] [dict get $scan_hops across]]
