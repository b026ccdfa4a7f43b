set design dte_channel

# floorplan
set core_utilization 0.62
set core_aspect 1.2
set core_margin 1.08
set tap_distance 25

# pins
set north_pin_layer M5
set south_pin_layer M5

# routing
set min_routing_layer M2
set max_routing_layer M6

# power grid
set supply_pin_layer M6
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4

# placement
set place_density 0.68
set setup_margin 20
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
