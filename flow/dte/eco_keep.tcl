source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

# the best round of the ECO: setup first among the rounds that keep hold, and among those with no slew or load
# violation where there are any, the earlier on a tie
set rounds [open $flow_results/5_3_eco_rounds.tsv]
gets $rounds
set best {}
while {[gets $rounds line] >= 0} {
  lassign [split $line "\t"] round setup hold electrical changed database
  if {$hold < 0} {
    continue
  }
  if {![llength $best] || ($electrical == 0 && [lindex $best 3] > 0) ||
      (($electrical == 0) == ([lindex $best 3] == 0) && $setup > [lindex $best 1])} {
    set best [list $round $setup $hold $electrical $changed $database]
  }
}
close $rounds
if {![llength $best]} {
  error "ECO: no round keeps hold, see $flow_results/5_3_eco_rounds.tsv"
}
lassign $best round setup hold electrical changed database
puts [format "ECO: round %d kept, setup WNS %.1f ps, hold WNS %.1f ps, %d slew and load violations" $round $setup $hold \
  $electrical]

define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {ch*_wr_dq* ch*_ca*}]

filler_placement $fill_cells
check_placement -verbose
save_stage 5_3_eco

source $::env(FLOW_DIR)/common/extract.tcl
read_def_extraction $flow_results/5_3_eco.def $flow_results/5_3_eco.spef $cts_corners
puts "ECO: $changed cells added, resized or moved"
puts [format "after the ECO: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, write lanes left out" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
