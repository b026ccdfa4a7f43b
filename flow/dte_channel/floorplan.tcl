source $::env(FLOW_DIR)/dte_channel/setup.tcl

# core from the cell area, flip-flops counted as their scan twins
set db [ord::get_db]
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($micron * $micron)}]

set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area / $core_utilization}]
# the width is rounded down to whole sites, so that the die keeps within its area when the cells grow a little
set core_width [expr {$site_width * floor(sqrt($core_area / $core_aspect) / $site_width)}]
set core_height [expr {2 * $row_height * round($core_area / $core_width / (2 * $row_height))}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $::env(FLOW_DIR)/dte_channel/pins.tcl

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

source $::env(FLOW_DIR)/dte_channel/pdn.tcl

save_stage 1_floorplan
