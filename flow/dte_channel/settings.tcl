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
set strap_m5_pitch 2.7
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 2.7

# placement
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.68
set setup_margin 20
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock tree
# the kit holds a second SIMPLE_RVT_FF set (250407) beside the one sign-off reads, so the releases are named
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set cts_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_pin_buffer BUFx4f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
# a clock gate's clock pin would lead its registers by a whole subtree, so each cluster of at most this many of
# its registers gets a copy of the gate placed at it, and gates and copies take this cell where one is named
set clone_gates 1
set clone_gate_size 20
set clone_gate_cell ICGx5_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 35
set clock_cluster_size 64
set cts_setup_margin 10
set design_slew_margin 10
set cts_hold_margin 0
set cts_hold_buffer_percent 40
# shift-mode hold margins (Floorplan chapter, section Scan chains)
# with the clock gate copies, 15 ps left the hold of scan_in[1] at FF at +2.0 ps in sign-off and -3.5 ps flat
set shift_hold_port_margin 25
# the chains' hops read up to 6.3 ps less at FF on the sign-off's extraction than on this stage's estimate (run 33)
set shift_hold_margin 10
# the synchronizers and resets take shift-mode hold repair here, where their functional bounds leave room
set shift_hold_off_chain 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing stages
set route_setup_margin 10
set route_hold_margin 5
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
