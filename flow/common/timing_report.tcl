file mkdir $flow_results/reports
estimate_parasitics -placement
set report $flow_results/reports/3_place_timing.txt

report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report

# the write lanes are judged against their forwarded clocks, which have no tree yet, so they are left out of the ten
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  # a path under a max delay alone, such as a scan output's, ends on no clock
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set clock [get_name $clock]
  }
  if {![string match *wr_clk* $clock] && [llength $worst] < 10} {
    lappend worst $path
  }
}
with_output_to_variable paths {
  foreach path $::worst {
    sta::report_path_end $path
  }
}
set output [open $report a]
puts $output $paths
close $output
report_checks -path_delay max -group_path_count 1 -format slack_only >> $report

puts [format "placed: setup WNS %.1f ps, TNS %.1f ps, ten worst from %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [get_property [lindex $worst 0] slack]]
report_design_area
