set partition_y [expr {$core_margin_y + $strip_height}]
for {set channel 0} {$channel < 4} {incr channel} {
  set x [expr {$core_margin_x + $channel * $partition_pitch}]
  place_macro -macro_name u_channel$channel -location [list $x $partition_y] -orientation R0 -exact
}

# eight srams at the strip's centre as four mirrored pairs, pins facing a shared channel
# the left one of a pair is mirrored so that its pin edge faces east
set banks [lsort -dictionary [get_cells -filter "ref_name == fakeregfile_128x64" *]]
if {[llength $banks] != 8} {
  error "expected 8 srams, found [llength $banks]"
}
set pair_width [expr {2 * $sram_width + $sram_pin_channel}]
set stack_width [expr {4 * $pair_width + 3 * $sram_back_gap}]
set stack_x [expr {$site_width * round(($die_width - $stack_width) / 2 / $site_width)}]
set stack_y [expr {$sram_grid * round(($core_margin_y + ($strip_height - $sram_height) / 2) / $sram_grid)}]
# the sram pins are 24 nm squares beside the macro's own M4 rails, so a via from an M5 track onto one breaks
# the rails' spacing; each macro is set so that its pins fall midway between M5 tracks and are reached on M4
set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set pin_box [lindex [[lindex [[$sram_master findMTerm rclk] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] track_origin track_count track_step
proc pin_gap_x {x orientation} {
  global micron pin_center track_origin track_step sram_master
  set x [expr {round($x * $micron)}]
  if {$orientation eq "R0"} {
    set center [expr {$x + $pin_center}]
  } else {
    set center [expr {$x + [$sram_master getWidth] - $pin_center}]
  }
  set offset [expr {fmod($center - $track_origin - $track_step / 2.0, $track_step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $track_step}]
  }
  if {$offset > $track_step / 2.0} {
    set offset [expr {$offset - $track_step}]
  }
  return [expr {($x - round($offset)) / double($micron)}]
}

set index 0
foreach bank $banks {
  set pair [expr {$index / 2}]
  set x [expr {$stack_x + $pair * ($pair_width + $sram_back_gap)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $sram_width + $sram_pin_channel}]
  }
  set x [pin_gap_x $x $orientation]
  place_macro -macro_name [get_full_name $bank] -location [list $x $stack_y] -orientation $orientation -exact
  incr index
}
