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
  set x [expr {$site_width * round($x / $site_width)}]
  place_macro -macro_name [get_full_name $bank] -location [list $x $stack_y] -orientation $orientation -exact
  incr index
}
