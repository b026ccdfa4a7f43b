set report [open $out/lanes.tsv w]

if {$level eq "dte"} {
  set prefixes {ch0_ ch1_ ch2_ ch3_}
} else {
  set prefixes {""}
}

# the write lanes leave from the block's own launch flops and forwarded clock stages, so a partition has only its
# strobe side; a forwarded clock found there means constraints of the old partition
if {$level ne "dte"} {
  set forwarded [get_clocks -quiet *wr_clk*]
  if {[llength $forwarded]} {
    error "lanes: [get_name [lindex $forwarded 0]] is defined at the partition, whose write lanes the block launches"
  }
}

foreach prefix $prefixes {
  for {set lane 0} {$lane < 4} {incr lane} {
    set name [expr {$prefix eq "" ? "lane$lane" : "${prefix}lane$lane"}]

    # strobe spread at the lane's capture flops, late arrivals
    set strobe [get_clocks ${prefix}rd_dqs$lane]
    set flops [all_registers -edge_triggered -clock_pins -rise_clock $strobe]
    set late [lmap pin $flops { get_property $pin arrival_max_rise }]
    if {![llength $late]} {
      error "lanes: no flop on ${prefix}rd_dqs$lane"
    }
    row $report strobe $name [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]

    if {$level ne "dte"} continue

    # write data against the forwarded clock's falling edge at the pins, with the common clock path credited
    # setup: data late against clock early; hold: data early against clock late
    set clock [get_clocks -quiet ${prefix}wr_clk$lane]
    if {$clock eq "" || ![get_property $clock is_generated]} {
      error "lanes: ${prefix}wr_clk$lane is not a generated clock"
    }
    set bits {}
    for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
      lappend bits "${prefix}wr_dq\[$bit\]"
    }
    if {$lane == 0} {
      lappend bits ${prefix}ca*
    }
    foreach port [get_ports $bits] {
      set setup [lindex [find_timing_paths -to $port -path_delay max] 0]
      set hold [lindex [find_timing_paths -to $port -path_delay min] 0]
      if {$setup eq "" || $hold eq ""} {
        error "lanes: [get_full_name $port] is not timed"
      }
      foreach path [list $setup $hold] {
        if {[get_name [get_property $path endpoint_clock]] ne [get_name $clock]} {
          error "lanes: [get_full_name $port] is timed against [get_name [get_property $path endpoint_clock]]"
        }
      }
      set late [expr {([$setup data_arrival_time] - [$setup target_clk_arrival] - abs([$setup check_crpr])) * 1e12}]
      set early [expr {([$hold data_arrival_time] - [$hold target_clk_arrival] + abs([$hold check_crpr])) * 1e12}]
      row $report write $name [get_full_name $port] $early $late [get_property $setup slack] [get_property $hold slack]
    }
  }
}

row $report end
close $report
