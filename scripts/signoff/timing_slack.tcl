set report [open $out/slack.tsv w]

proc clock_name {clock} {
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

foreach {side delay} {setup max hold min} {
  row $report ${side}_wns [sta::worst_slack -$delay]
  row $report ${side}_tns [sta::total_negative_slack -$delay]
  row $report ${side}_failing [sta::endpoint_violation_count $delay]

  # failing endpoints by launch and capture clock
  set pairs {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set pair [list [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    set slack [get_property $path slack]
    if {![dict exists $pairs $pair] || $slack < [lindex [dict get $pairs $pair] 1]} {
      dict set pairs $pair [list [expr {[dict exists $pairs $pair] ? [lindex [dict get $pairs $pair] 0] + 1 : 1}] $slack]
    } else {
      dict set pairs $pair [lreplace [dict get $pairs $pair] 0 0 [expr {[lindex [dict get $pairs $pair] 0] + 1}]]
    }
  }
  dict for {pair figures} $pairs {
    row $report ${side}_pair {*}$pair {*}$figures
  }

  # worst endpoints
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    row $report ${side}_path [get_property $path slack] [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }
}

row $report end
close $report
