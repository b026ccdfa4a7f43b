set design dte

# floorplan
set core_margin_x 1.296
set core_margin_y 1.08
set partition_channel 8.64
set partition_grid 0.432
set partition_halo 1.08
set strip_utilization 0.55
set crossbar_band 15.12
set host_band 8.64
set tap_distance 25
# rows above the partitions' halo for the TSV ports' cells and the write lanes' launch flops, drivers, delay
# cells and clock leaves; nine rows keep the die within its goal
set port_rows 9
set lane_flop_rows 5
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
# how far along the port rows an M5 strap may move to clear the lanes' tracks, in um
set port_row_strap_search 2.0

# placement
set port_buffer BUFx2_ASAP7_75t_R
# the scan inputs take a delay cell as their port buffer, for their shift-mode hold into the partitions
set scan_port_cell HB1xp67_ASAP7_75t_R
# the ECO stage swaps the scan inputs' port cells for this slower one, which their shift-mode hold into the
# partitions asks for; made in placement, the change moved the whole layout
set scan_port_eco_cell HB3xp67_ASAP7_75t_R
# the trim codes' port cells are delay cells: in the shift mode the sign-off clocks the partitions from the core_clk
# port, ahead of their scan path, and with BUFx2 their outputs missed hold at the block's pins by up to 61 ps (run
# 37); the codes change only while their channel is idle. Swapped in the ECO stage, the wider cells left 48 routing
# violations in the port rows
set trim_port_cell HB4xp67_ASAP7_75t_R
set place_density 0.6
# the core clock now runs through the mux and the partitions' level before the top's own tree, and the deeper
# tree costs the top's paths some of their slack in derates, so placement and routing repair keep more in hand
set setup_margin 50
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock tree
# the kit holds a second SIMPLE_RVT_FF set (250407) beside the one sign-off reads, so the releases are named
set library_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set cts_corners {SS FF}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 45
set clock_cluster_size 64
# the top's registers this far behind the partitions' on average at SS on the tree stage's global routes, where
# the partitions' insertion is read from the routed partition (flow/common/insertion.tcl); flat the top's registers
# should not stand ahead, since the host inputs' budgets count from the mean arrival of every register, but the
# global routes read the top against the partitions 7 to 22 ps later than the flat timing (run 39), and with this
# aim the top's registers stood 8 ps ahead of the partitions' flat
set top_lag 15
# delay stages allowed ahead of the top's own clock root, and the delay that one adds at SS
set clock_balance_stages 6
# the partitions' clock pins are held this close at SS, with delay cells of this kind
set partition_pin_tolerance 6
set partition_pin_delay_cell BUFx4f_ASAP7_75t_SL
# what one of those cells adds to a partition's scan clock pin at SS (tree stage of run 30)
set partition_scan_pin_step 16
set clock_balance_step 25
# in the shift mode the partitions' registers lag the top's by about this much at SS, which sets the top's registers
# inside the partitions' spread (78.7 ps from scan_clk in the routed partition of run 37)
set shift_partition_lag 30
# and the top's ring registers stand this far behind its core registers
set ring_lag 0
set partition_chain_step 15
set partition_chain_stages 10
set scan_gate_cell ICGx3_ASAP7_75t_SL
# scan_clk's trunk from its port cell to the core clock mux
set scan_trunk_buffer BUFx16f_ASAP7_75t_SL
set scan_trunk_spacing 60
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# write lanes: flops, drivers and forwarded clock stages in the fastest flavor, the stages standing in for the
# flop's clock-to-output and then taking the data's own delay cell and driver
set lane_flavor _75t_SL
set lane_driver INVx3_ASAP7_75t_SL
set lane_buffer BUFx3_ASAP7_75t_SL
# in the shift mode a lane output's hold counts from the mean scan clock arrival, which the partitions' registers
# set flat, so every lane output, data and forwarded clock alike, takes a delay cell ahead of its driver
set lane_delay_cell HB3xp67_ASAP7_75t_R
# the lane branches are aimed this far behind the top's registers at SS on the tree stage's global routes, which
# read the lanes' long wires over the partitions 7 ps later against the top's registers than the extracted layout
# (run 37), so that flat they stand about 10 ps behind the top's registers, towards the partitions' shift-mode arrival
# (9 to 17 ps in run 39)
set lane_lag 17
set lane_leaf_buffer BUFx24_ASAP7_75t_SL
# the lanes' root buffer stands this far west of the top's root, in um, one M7 strap pitch
set lane_root_offset 10.8
set lane_branch_buffer BUFx24_ASAP7_75t_SL
set lane_tap BUFx2_ASAP7_75t_R
set forward_stages {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set cts_setup_margin 10
set design_slew_margin 10
# the scan ports run across the strip to the far partitions, and get repeaters at this spacing in um
set scan_wire_length 80
set cts_hold_margin 0
set cts_hold_buffer_percent 40
# the flat mean scan clock arrival, which the partitions' registers set, lies behind the top's own, and with 15 ps
# the top ring's port inputs missed shift-mode hold flat by up to 20 ps at FF (run 30)
set shift_hold_port_margin 30
# the chains' hops read up to 4.6 ps less at FF within a leaf, and up to 26 ps less across leaves, on the sign-off's
# extraction than on the estimate of the same placement (run 33); the chains now cross leaves 142 times, and those
# hops keep 8.4 ps at FF after routing (run 34) (Floorplan chapter, section Scan chains)
set shift_hold_margin 10
# with scan_clk buffered the shift-mode hold at the synchronizers and resets is some 40 to 70 ps, which their
# functional bounds leave room for
set shift_hold_off_chain 1
# the scan clock reaches the partitions and the ring through clock gates that scan_mode opens
set shift_hold_free_enables 1
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing stages
set m6_adjustment 0.35
set route_calls 5
set route_setup_margin 25
set route_hold_margin 2
set eco_setup_margin 15
set eco_hold_margin 3
# a scan input's hold cells come out where the shift-mode hop keeps this much at both corners on the sign-off's
# extraction without them; the estimate leaves out the wire behind the cells, so it reads low (Floorplan chapter,
# section Scan chains)
set eco_scan_hold_margin 5
# rounds of repair and routing, until setup has this much in hand on the new extraction
set eco_rounds 3
set eco_round_target 5
# area in percent that the ECO may spend for one percent of the period
set eco_area_per_period 20
set fill_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
