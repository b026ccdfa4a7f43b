set report [open $out/slew.tsv w]

# transition limits as the constraints set them, read back from the timer's own copy
write_sdc $out/constraints.sdc
set constraints [open $out/constraints.sdc]
while {[gets $constraints line] >= 0} {
  if {[string match "set_max_transition*" $line]} {
    row $report sdc_limit [expr {[string match "*-clock_path*" $line] ? "clock_path" : "other"}] $line
  }
}
close $constraints

proc clock_names {object} {
  set names [lsort [lmap clock [get_property $object clocks] { get_name $clock }]]
  expr {[llength $names] ? [join $names ,] : "-"}
}

# worst late slew in the clock network, a row for each library pin and set of clocks
set worst {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set port [get_property $pin liberty_port]
  set cell [get_property [get_property $pin instance] ref_name]
  set key [list [expr {$port eq "" ? "-" : "$cell/[get_name $port]"}] [clock_names $pin]]
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slew [get_full_name $pin]]
  }
}
dict for {key value} $worst {
  row $report pin {*}$key {*}$value
}

# clock ports, which only the constraints can limit
foreach port [concat [all_inputs] [all_outputs]] {
  set clocks [clock_names $port]
  if {$clocks ne "-"} {
    row $report port [get_full_name $port] $clocks [get_property $port slew_max]
  }
}

row $report end
close $report
