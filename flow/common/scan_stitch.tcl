source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl

source $::env(FLOW_DIR)/common/scan_chains.tcl
set db [ord::get_db]
set block [ord::get_db_block]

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

set domains [scan_domains]
set domain_names [scan_domain_names $domains]
set sequence {}
set flop_domain [dict create]
foreach domain $domain_names {
  foreach inst [scan_keep_synchronizers_together [scan_snake_order [dict get $domains $domain]]] {
    lappend sequence $inst
    dict set flop_domain $inst $domain
  }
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

# scan inputs, and a buffer at each scan output that keeps the port load off the last flop's own net
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set heads [dict create]
set output_buffers [dict create]
foreach chain $chains {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_port connect $input_net
  }
  dict set heads $chain $input_net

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
  [$buffer findITerm Y] connect $port_net
  dict set output_buffers $chain $buffer
}

lassign [scan_connect $chains $heads $sequence $flop_domain $output_buffers] lines lockup_lines
global_connect

file mkdir $flow_results/reports
scan_report $flow_results/reports/scan_chains_placement.txt $lines $lockup_lines
set lengths [lmap line $lines {lindex $line 1}]
puts "scan stitch: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
 [llength $lockup_lines] lockup latches, [llength $domain_names] clock domains"

save_stage 3_2_scan_stitch
