source $::env(FLOW_DIR)/common/pins.tcl

set die_top [expr {$die_height}]
set tsv_buses {rd_dq rd_dqs rd_trim wr_dq ca}

for {set channel 0} {$channel < 4} {incr channel} {
  set instance [$block findInst u_channel$channel]

  # north edge: each TSV port straight above its partition pin
  foreach iterm [$instance getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^([a-z_]+)} $pin -> bus] || $bus ni $tsv_buses} {
      continue
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $micron}]
    place_pin -pin_name ch${channel}_$pin -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
  }

  # forwarded clocks in the slot that the partition keeps free after each lane's write data
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $north_pin_layer]] getGridX]
  for {set lane 0} {$lane < 4} {incr lane} {
    set last [$instance findITerm "wr_dq\[[expr {18 * $lane + 17}]\]"]
    set before [$instance findITerm "wr_dq\[[expr {18 * $lane + 16}]\]"]
    set target [expr {2 * [[$last getBBox] xMin] - [[$before getBBox] xMin] + ([[$last getBBox] xMax] - [[$last getBBox] xMin]) / 2}]
    set track [lindex $tracks [lsearch -sorted -integer -bisect $tracks $target]]
    place_pin -pin_name "ch${channel}_wr_clk\[$lane\]" -layer $north_pin_layer -location [list [expr {$track / double($micron)}] $die_top] \
      -force_to_die_boundary
  }

  # south edge: the host channel below its partition
  set host_pins [concat host${channel}_req_valid host${channel}_req_ready [bus_bits host${channel}_req_data 0 63] \
    host${channel}_rsp_valid host${channel}_rsp_ready [bus_bits host${channel}_rsp_data 0 63]]
  set x [expr {$core_margin_x + $channel * $partition_pitch}]
  spread_pins $host_pins bottom $x [expr {$x + $partition_width}] $south_pin_layer
}

# core clock and resets at the centre of the south edge
set centre [expr {$die_width / 2}]
spread_pins {core_rst_n core_clk por_rst_n} bottom [expr {$centre - 1}] [expr {$centre + 1}] $south_pin_layer

# west edge, within the strip: ring, then scan
set west_pins [concat {ring_clk ring_rst_n ring_si ring_so ring_capture ring_shift ring_update} \
  {scan_clk scan_mode scan_en} [bus_bits scan_in 0 35] [bus_bits scan_out 0 35]]
spread_pins $west_pins left $core_margin_y [expr {$core_margin_y + $strip_height}] $west_pin_layer
