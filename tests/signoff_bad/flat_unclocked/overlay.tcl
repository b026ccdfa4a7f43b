# u_channel1's scan clock pin held low, as a case analysis on the wrong pin of the flat constraints would hold it
set_case_analysis 0 [get_pins -of_objects [get_nets u_channel1/scan_clk] -filter "direction == input"]
