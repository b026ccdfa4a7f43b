source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# every scan flop's enable hangs on the scan_en port
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# DFFHQN becomes SDFH of the same drive and flavor, with QN kept
# flops with an asynchronous set or reset have no scan twin in the kit, so they stay and are listed
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

file mkdir $flow_results/reports
set report [open $flow_results/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] with asynchronous set or reset kept"

save_stage 2_scan
