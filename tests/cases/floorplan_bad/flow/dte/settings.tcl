set max_routing_layer M7
set supply_pin_layer M7
set partition_channel 14
set partition_halo 0
set sram_halo 1.08
