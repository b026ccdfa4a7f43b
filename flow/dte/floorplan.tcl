source $::env(FLOW_DIR)/dte/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# top logic area, flip-flops counted as their scan twins
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / double($micron * $micron)}]

# four partitions in a row, their origins on a grid common to sites and M5 tracks
set partition [$db findMaster dte_channel]
set partition_width [expr {[$partition getWidth] / double($micron)}]
set partition_height [expr {[$partition getHeight] / double($micron)}]
set partition_pitch [expr {$partition_grid * ceil(($partition_width + $partition_channel) / $partition_grid)}]
set channel_width [expr {$partition_pitch - $partition_width}]
set core_width [expr {3 * $partition_pitch + $partition_width}]

# strip below the partitions: the sram stack with its bands, or the top's cells at their utilization
set sram [$db findMaster fakeregfile_128x64]
set sram_width [expr {[$sram getWidth] / double($micron)}]
set sram_height [expr {[$sram getHeight] / double($micron)}]
set sram_area [expr {8 * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set stack_height [expr {$sram_height + 2 * $sram_halo + $crossbar_band + $host_band}]
set area_height [expr {($cell_area / $strip_utilization + $sram_area) / $core_width}]
set strip_height [expr {2 * $row_height * ceil(max($stack_height, $area_height) / (2 * $row_height))}]

# rows for the TSV ports' cells above the partitions, beyond their halo
set port_strip_height [expr {$partition_halo + $port_rows * $row_height}]
set core_height [expr {$strip_height + $partition_height + $port_strip_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: top cells %.1f um2, partition %.3f x %.3f um, channel %.3f um, strip %.3f um, port rows %.3f um, die %.3f x %.3f um" \
  $cell_area $partition_width $partition_height $channel_width $strip_height $port_strip_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $::env(FLOW_DIR)/dte/macros.tcl
source $::env(FLOW_DIR)/dte/pins.tcl

# the port rows take the port cells only, which are placed by script
set port_strip_bottom [expr {$core_margin_y + $strip_height + $partition_height}]
odb::dbBlockage_create $block [expr {round($core_margin_x * $micron)}] [expr {round($port_strip_bottom * $micron)}] \
  [expr {round(($core_margin_x + $core_width) * $micron)}] [expr {round(($core_margin_y + $core_height) * $micron)}]

# partitions' clock pins behind a root buffer of their own
# they take core_clk straight from the port, which the shift mode holds low, so their branch leaves the port's net
# beside the mux; the delay that balances them against the top goes ahead of this root, shared by all four
set partition_clock_net [odb::dbNet_create $block core_clock_partition]
$partition_clock_net setSigType CLOCK
set partition_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] core_clock_partition_root]
set port_clock_net NULL
set partition_sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dte_channel"} {
    continue
  }
  set pin [$inst findITerm core_clk]
  set port_clock_net [$pin getNet]
  $pin disconnect
  $pin connect $partition_clock_net
  foreach iterm [[[$inst findITerm scan_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend partition_sinks [$iterm getInst]
    }
  }
}
[$partition_root findITerm A] connect $port_clock_net
[$partition_root findITerm Y] connect $partition_clock_net

# top registers behind a root buffer of their own
# core_clock feeds the gates of the partitions' scan clock pins and the top's registers, but in the shift mode a
# partition's scan pin must lead its registers by the partition's own insertion; the tree builder balances sinks
# without it, so the top's registers go behind one buffer, which it balances like a gate, and their tree starts there
set core_clock_net [[[lindex $partition_sinks 0] findITerm CLK] getNet]
# the ring's scan clock gate stays on the gates' level too, which keeps the ring registers near the core
# registers in the shift mode
foreach iterm [$core_clock_net getITerms] {
  if {[string match *u_ring_scan_gate* [[$iterm getInst] getName]]} {
    lappend partition_sinks [$iterm getInst]
  }
}
set top_clock_net [odb::dbNet_create $block core_clock_top]
$top_clock_net setSigType CLOCK
set top_root [odb::dbInst_create $block [$db findMaster $clock_root_buffer] core_clock_top_root]
set moved 0
foreach iterm [$core_clock_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] in $partition_sinks} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_clock_net
  incr moved
}
[$top_root findITerm A] connect $core_clock_net
[$top_root findITerm Y] connect $top_clock_net
puts "floorplan: partitions' clock pins behind core_clock_partition_root on [$port_clock_net getName],\
 [llength $partition_sinks] scan clock gates on [$core_clock_net getName], $moved sinks behind core_clock_top_root"

# rows beside the partitions and in the sram back gaps are too short to tap, so they are dropped
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width $row_minimum_width

source $::env(FLOW_DIR)/dte/pdn.tcl

save_stage 1_floorplan
