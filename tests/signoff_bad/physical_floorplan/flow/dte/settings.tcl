set max_routing_layer M7
set supply_pin_layer M7
set partition_channel 8.64
set partition_halo 1.08
set sram_halo 1.08
