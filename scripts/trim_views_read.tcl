# abstract after the kit's technology
read_lef $::env(TECH_LEF)
read_lef $::env(TRIM_LEF)
set master [[ord::get_db] findMaster dte_strobe_trim]
if {$master == "NULL"} {
  error "trim views: no master dte_strobe_trim after reading $::env(TRIM_LEF)"
}
puts "trim views: master [$master getName], [$master getType], [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins"

# timing views, one scene for each corner
set corners {ss tt ff}
if {[llength $::env(TRIM_LIBS)] != [llength $corners]} {
  error "trim views: TRIM_LIBS must name one Liberty file for each of $corners"
}
define_corners {*}$corners
foreach corner $corners library $::env(TRIM_LIBS) {
  read_liberty -corner $corner $library
}

# one cell between ports
file mkdir $::env(TRIM_WORK)
set netlist [file join $::env(TRIM_WORK) trim_harness.v]
set file [open $netlist w]
puts $file "module trim_harness (input strobe_in, input \[4:0\] code, output strobe_out);"
puts $file "  dte_strobe_trim u_trim (.strobe_in(strobe_in), .code(code), .strobe_out(strobe_out));"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design trim_harness

# at 20 ps in and 5.76 fF out the TT delay is the model's
create_clock -name strobe -period 10000
set_input_delay 0 -clock strobe [get_ports strobe_in]
set_output_delay 0 -clock strobe [get_ports strobe_out]
set_input_transition 20 [get_ports strobe_in]
set_load 5.76 [get_ports strobe_out]

proc arc_delay {corner min_max} {
  set path_end [lindex [find_timing_paths -corner $corner -path_delay $min_max -from [get_ports strobe_in]] 0]
  if {$path_end == ""} {
    error "trim views: no path from strobe_in to strobe_out at $corner"
  }
  return [expr {[$path_end data_arrival_time] * 1e12}]
}

set failures 0
foreach code {0 1 16 30 31} {
  for {set bit 0} {$bit < 5} {incr bit} {
    set_case_analysis [expr {($code >> $bit) & 1}] [get_ports "code\[$bit\]"]
  }
  set delays {}
  foreach corner $corners {
    dict set delays $corner [arc_delay $corner max]
  }
  set model [expr {124 + 20 * $code}]
  puts [format "trim views: code %2d  model %4d ps  SS %7.2f  TT %7.2f  FF %7.2f" $code $model \
    [dict get $delays ss] [dict get $delays tt] [dict get $delays ff]]
  if {abs([dict get $delays tt] - $model) > 0.5} {
    puts "trim views: code $code gives [dict get $delays tt] ps at TT, the model $model ps"
    incr failures
  }
  if {!([dict get $delays ss] > [dict get $delays tt] && [dict get $delays tt] > [dict get $delays ff])} {
    puts "trim views: code $code is not slowest at SS and fastest at FF"
    incr failures
  }
}

# with the code left open, the arcs span the whole line
unset_case_analysis [get_ports code*]
set shortest [arc_delay tt min]
set longest [arc_delay tt max]
puts [format "trim views: code left open, TT from %.2f to %.2f ps" $shortest $longest]
if {abs($shortest - 124) > 0.5 || abs($longest - 744) > 0.5} {
  puts "trim views: the open code should span 124 to 744 ps at TT"
  incr failures
}

if {$failures > 0} {
  error "trim views: $failures failures"
}
puts "trim views: read and timed at [join $corners {, }]"
