set design dte

# floorplan
set core_margin_x 1.296
set core_margin_y 1.08
set partition_channel 8.64
set partition_grid 0.432
set partition_halo 1.08
set strip_utilization 0.55
set crossbar_band 8.64
set host_band 5.4
set tap_distance 25
set row_minimum_width 14

# macros
set sram_halo 1.08
set sram_pin_channel 17.28
set sram_back_gap 1.08
set sram_grid 2.16

# pins
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4

# routing
set min_routing_layer M2
set max_routing_layer M7

# power grid
set supply_pin_layer M7
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_spacing 0.096
set strap_m7_pitch 10.8
set m6_m7_cut_pitch 0.078

# placement
set place_density 0.6
set setup_margin 20
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
