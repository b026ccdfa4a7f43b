set core_utilization 0.5
set max_routing_layer M8
set supply_pin_layer M6
