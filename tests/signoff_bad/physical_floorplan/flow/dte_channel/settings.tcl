set core_utilization 0.62
set max_routing_layer M6
set supply_pin_layer M6
