set report [open $out/gray.tsv w]

if {$level eq "dte"} {
  set scopes [lmap partition $partitions { string cat $partition / }]
} else {
  set scopes {""}
}

proc lane_bit {cell pattern} {
  set name [get_full_name $cell]
  if {![regexp "g_lane\\\[(\\d)\\\]\\.u_lane\\.$pattern\\\[(\\d)\\\]" $name -> lane bit]} {
    error "gray pointers: can't read lane and bit from $name"
  }
  return "$lane $bit"
}

# each bit from its launch flop's clock pin to the D pin of its first synchronizer stage
foreach scope $scopes {
  set stages {}
  foreach cell [get_cells -filter "is_sequential == 1" ${scope}*u_pointer_sync.stage1*] {
    dict set stages [lane_bit $cell {u_pointer_sync\.stage1}] $cell
  }

  set found 0
  foreach flop [get_cells -filter "is_sequential == 1" ${scope}*write_gray*] {
    lassign [lane_bit $flop write_gray] lane bit
    if {![dict exists $stages "$lane $bit"]} {
      error "gray pointers: no first stage for [get_full_name $flop]"
    }
    set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
    set data_pin [get_pins -of_objects [dict get $stages "$lane $bit"] -filter "name == D"]
    set path [lindex [find_timing_paths -from $clock_pin -to $data_pin -path_delay max] 0]
    if {$path eq ""} {
      error "gray pointers: no path from [get_full_name $clock_pin] to [get_full_name $data_pin]"
    }

    # hold is removed on the crossing, so both arrivals are taken at the pins
    row $report bit ${scope}lane$lane $bit [get_name [get_property $path startpoint_clock]] \
      [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
      [get_property $data_pin arrival_max] [get_property $data_pin arrival_min] \
      [get_property $path slack] [get_full_name $clock_pin] [get_full_name $data_pin]
    incr found
  }
  if {$found != 16} {
    error "gray pointers: $found pointer flops under '$scope', not 16"
  }
}

row $report end
close $report
