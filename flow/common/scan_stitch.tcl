source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# chains of this level start at the scan inputs that no cell reads yet
# at the top, the other bits already run into the partitions
set chains {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> bit]} {
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chains $bit
    }
  }
}
set chains [lsort -integer $chains]
if {[llength $chains] == 0} {
  error "scan stitch: no open scan input"
}

# clock domain of every scan flop, traced forward from each functional clock port
# scan_clk joins every root at its clock mux, so it is not a root itself
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT"} {
      lappend roots [get_name $clock] $port
    }
  }
}

# a gate that scan_mode opens passes a functional clock only in the shift mode, where scan_clk is the one root
# the enable is followed back through buffers to its port
proc shift_only_gate {inst} {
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
          error "scan stitch: $name is clocked from both [dict get $domain_of $name] and $clock"
        }
        dict set domain_of $name $clock
        continue
      }
      if {[$master isBlock] || [regexp {^(DFF|DLL|DHL|SDFL)} $master_name]} {
        continue
      }
      if {[regexp {^ICG} $master_name] && ($pin ne "CLK" || [shift_only_gate $inst])} {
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
foreach inst [$block getInsts] {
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
  error "scan stitch: [llength $orphans] scan flops reach no functional clock port: [lrange $orphans 0 4]"
}

# snake order within a domain, in bands about as high as the mean distance between its flops
proc snake_order {flops} {
  global row_height
  set count [llength $flops]
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set y_low [lindex $ys 0]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + $row_height) * ([lindex $ys end] - $y_low + $row_height)}]
  set band [expr {max($row_height, int(sqrt(2.0 * $area / $count)))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($y - $y_low) / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  set sorted [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  return [lmap item $sorted {lindex $item 0}]
}

# a synchronizer's second stage follows its first in the chain, so the first stage drives nothing else
proc keep_synchronizers_together {order} {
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
      error "scan stitch: synchronizer stage $name has no scanned second stage $second"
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
set domain_names [lsort -command {apply {{a b} {
  upvar domains domains
  set size [expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}]
  expr {$size != 0 ? $size : [string compare $a $b]}
}}} [dict keys $domains]]

set sequence {}
set flop_domain [dict create]
foreach domain $domain_names {
  foreach inst [keep_synchronizers_together [snake_order [dict get $domains $domain]]] {
    lappend sequence $inst
    dict set flop_domain $inst $domain
  }
}

# equal chain lengths, with a boundary moved by one where it would end a chain on a first stage
set total [llength $sequence]
set chain_count [llength $chains]
set bounds {0}
for {set index 1} {$index < $chain_count} {incr index} {
  set bound [expr {($index * $total) / $chain_count}]
  if {[string first ".stage1" [[lindex $sequence [expr {$bound - 1}]] getName]] >= 0} {
    incr bound
  }
  lappend bounds $bound
}
lappend bounds $total

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# remove the constant logic left on an output port by synthesis, back to its tie cell
proc remove_constant_driver {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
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
    if {$driver ne "" && [regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lines {}
set lockup_lines {}
set lockup_total 0

for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]
  set flops [lrange $sequence [lindex $bounds $index] [expr {[lindex $bounds [expr {$index + 1}]] - 1}]]
  set length [llength $flops]

  # scan input to the first flop
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  [[lindex $flops 0] findITerm SI] connect $input_net

  # flop to flop, with a lockup latch wherever the clock root changes
  set lockups 0
  set wire 0
  set runs {}
  set previous ""
  foreach inst $flops {
    set domain [dict get $flop_domain $inst]
    if {$previous eq ""} {
      lappend runs $domain 0
    } else {
      set source_net [output_net $previous QN]
      lassign [$previous getLocation] x y
      lassign [$inst getLocation] next_x next_y
      set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
      if {$domain ne [dict get $flop_domain $previous]} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        [$latch findITerm D] connect $source_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm Q] connect $latch_net
        [$inst findITerm SI] connect $latch_net
        place_at $latch $x $y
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

  # last flop to the scan output, through a buffer that keeps the port load off the flop's own net
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$output_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $output_port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
        error "scan stitch: scan_out\[$chain\] is driven by [$driver getName], not by constant logic"
      }
      $iterm disconnect
      set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"}}]
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {$net ne "NULL"} {
          remove_constant_driver $net
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $previous QN]
  [$buffer findITerm Y] connect $port_net
  lassign [$previous getLocation] x y
  place_at $buffer $x $y

  set inverted [expr {$length % 2 == 1 ? "yes" : "no"}]
  set domain_text [join [lmap {domain count} $runs {string cat $domain ":" $count}] " "]
  lappend lines [format "%-6d %-7d %-8d %-9s %-9.1f %s" $chain $length $lockups $inverted \
    [expr {double($wire) / $micron}] $domain_text]
  incr lockup_total $lockups
}
global_connect

file mkdir $flow_results/reports
set report [open $flow_results/reports/scan_chains.txt w]
puts $report "chain  length  lockups  inverted  wire_um   domains in order (clock:flops)"
foreach line $lines {
  puts $report $line
}
puts $report ""
puts $report "flops $total"
puts $report "lockups $lockup_total"
foreach line $lockup_lines {
  puts $report $line
}
close $report

set lengths [lmap line $lines {lindex $line 1}]
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 $lockup_total lockup latches, [llength $domain_names] clock domains"

save_stage 3_2_scan_stitch
