set scan_block [ord::get_db_block]
set scan_micron [$scan_block getDbUnitsPerMicron]
set scan_row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]

# a gate that scan_mode opens passes a functional clock only in the shift mode, where scan_clk is the one root
# the enable is followed back through buffers to its port
proc scan_shift_only_gate {inst} {
  set net [[$inst findITerm ENA] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# scan flops by clock root, {inst x y} each, traced forward from each functional clock port
# scan_clk joins every root at its clock mux, so it is not a root itself
proc scan_domains {} {
  global scan_block
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$scan_block findBTerm [get_full_name $source]]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
        lappend roots [get_name $clock] $port
      }
    }
  }

  set domain_of [dict create]
  foreach {clock port} $roots {
    set queue [list [$port getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} $master_name]} {
          if {$pin ne "CLK"} {
            continue
          }
          set name [$inst getName]
          if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $clock} {
            error "scan chains: $name is clocked from both [dict get $domain_of $name] and $clock"
          }
          dict set domain_of $name $clock
          continue
        }
        if {[$master isBlock] || [regexp {^(DFF|DLL|DHL|SDFL)} $master_name]} {
          continue
        }
        if {[regexp {^ICG} $master_name] && ($pin ne "CLK" || [scan_shift_only_gate $inst])} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }

  # every scan flop must belong to exactly one root
  set domains [dict create]
  set orphans {}
  foreach inst [$scan_block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
      lappend orphans $name
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains [dict get $domain_of $name] [list $inst $x $y]
  }
  if {[llength $orphans] > 0} {
    error "scan chains: [llength $orphans] scan flops reach no functional clock port: [lrange $orphans 0 4]"
  }
  return $domains
}

# snake order, in bands about as high as the mean distance between the items ({item x y} each)
proc scan_snake_order {items} {
  global scan_row_height
  set count [llength $items]
  if {$count < 2} {
    return [lmap item $items {lindex $item 0}]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set y_low [lindex $ys 0]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + $scan_row_height) * ([lindex $ys end] - $y_low + $scan_row_height)}]
  set band [expr {max($scan_row_height, int(sqrt(2.0 * $area / $count)))}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row [expr {($y - $y_low) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $sorted {lindex $item 0}]
}

# a synchronizer's second stage follows its first in the chain, so the first stage drives nothing else
proc scan_keep_synchronizers_together {order} {
  set second_of [dict create]
  foreach inst $order {
    set name [$inst getName]
    if {[string first ".stage1" $name] >= 0} {
      dict set second_of $name [string map {.stage1 .stage2} $name]
    }
  }
  set seconds [dict create]
  foreach inst $order {
    dict set seconds [$inst getName] $inst
  }
  set moved [dict create]
  foreach name [dict keys $second_of] {
    set second [dict get $second_of $name]
    if {![dict exists $seconds $second]} {
      error "scan chains: synchronizer stage $name has no scanned second stage $second"
    }
    dict set moved $second 1
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $moved $name]} {
      continue
    }
    lappend result $inst
    if {[dict exists $second_of $name]} {
      lappend result [dict get $seconds [dict get $second_of $name]]
    }
  }
  return $result
}

# smaller domains first, so the lockups gather in the first chains
proc scan_domain_names {domains} {
  lsort -command [list apply {{domains a b} {
    set size [expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}]
    expr {$size != 0 ? $size : [string compare $a $b]}
  }} $domains] [dict keys $domains]
}

proc scan_output_net {inst pin} {
  global scan_block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# a flop whose output has a buffer of its own for the chain (the write lanes' launch flops) is read through it
set scan_taps [dict create]
proc scan_source_net {inst} {
  global scan_taps
  if {[dict exists $scan_taps [$inst getName]]} {
    return [dict get $scan_taps [$inst getName]]
  }
  scan_output_net $inst QN
}

proc scan_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# equal chain lengths, with a boundary moved by one where it would end a chain on a first stage
proc scan_bounds {sequence chain_count} {
  set total [llength $sequence]
  set bounds {0}
  for {set index 1} {$index < $chain_count} {incr index} {
    set bound [expr {($index * $total) / $chain_count}]
    if {[string first ".stage1" [[lindex $sequence [expr {$bound - 1}]] getName]] >= 0} {
      incr bound
    }
    lappend bounds $bound
  }
  lappend bounds $total
}

# chains from their head nets through the sequence to their output buffers, with a lockup latch wherever the clock
# root changes; returns the report's chain lines and lockup lines
proc scan_connect {chains heads sequence flop_domain output_buffers} {
  global scan_block scan_micron
  set db [ord::get_db]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
  set bounds [scan_bounds $sequence [llength $chains]]
  set lines {}
  set lockup_lines {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set flops [lrange $sequence [lindex $bounds $index] [expr {[lindex $bounds [expr {$index + 1}]] - 1}]]
    [[lindex $flops 0] findITerm SI] connect [dict get $heads $chain]

    set lockups 0
    set wire 0
    set runs {}
    set previous ""
    foreach inst $flops {
      set domain [dict get $flop_domain $inst]
      if {$previous eq ""} {
        lappend runs $domain 0
      } else {
        set source_net [scan_source_net $previous]
        lassign [$previous getLocation] x y
        lassign [$inst getLocation] next_x next_y
        set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
        if {$domain ne [dict get $flop_domain $previous]} {
          set name "scan_lockup_${chain}_$lockups"
          set latch [odb::dbInst_create $scan_block $latch_master $name]
          [$latch findITerm D] connect $source_net
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          set latch_net [odb::dbNet_create $scan_block ${name}_q]
          [$latch findITerm Q] connect $latch_net
          [$inst findITerm SI] connect $latch_net
          scan_place $latch $x $y
          lappend lockup_lines "  $name chain $chain from [$previous getName] ([dict get $flop_domain $previous]) to [$inst getName] ($domain)"
          incr lockups
          lappend runs $domain 0
        } else {
          [$inst findITerm SI] connect $source_net
        }
      }
      set runs [lreplace $runs end end [expr {[lindex $runs end] + 1}]]
      set previous $inst
    }

    set buffer [dict get $output_buffers $chain]
    [$buffer findITerm A] connect [scan_source_net $previous]
    lassign [$previous getLocation] x y
    scan_place $buffer $x $y

    set inverted [expr {[llength $flops] % 2 == 1 ? "yes" : "no"}]
    set domain_text [join [lmap {domain count} $runs {string cat $domain ":" $count}] " "]
    lappend lines [format "%-6d %-7d %-8d %-9s %-9.1f %s" $chain [llength $flops] $lockups $inverted \
      [expr {double($wire) / $scan_micron}] $domain_text]
  }
  list $lines $lockup_lines
}

proc scan_report {path lines lockup_lines} {
  set report [open $path w]
  puts $report "chain  length  lockups  inverted  wire_um   domains in order (clock:flops)"
  foreach line $lines {
    puts $report $line
  }
  puts $report ""
  puts $report "flops [tcl::mathop::+ {*}[lmap line $lines {lindex $line 1}]]"
  puts $report "lockups [llength $lockup_lines]"
  foreach line $lockup_lines {
    puts $report $line
  }
  close $report
}
