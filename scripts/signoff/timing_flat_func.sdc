# the partition's own exceptions in the functional mode, set again under each copy's instance name for a flat run
# across the levels, since the block's constraints carry only the ring crossings; those on the partition's ports
# are left to the block's own on the ports that feed them. The session lists the copies in partitions, and this
# file must follow the partition's functional constraints
set period 888.9
set core [get_clocks core_clk]

foreach partition $partitions {
  # strobe clocks of this copy, as they reach its Gray pointer flops
  set gray [get_cells -filter "is_sequential == 1" $partition/*write_gray*]
  set strobes {}
  foreach pin [get_pins -of_objects $gray -filter "is_register_clock == 1"] {
    foreach clock [get_property $pin clocks] {
      lappend strobes [get_name $clock]
    }
  }
  set strobes [get_clocks [lsort -unique $strobes]]
  if {[llength $strobes] != 4} {
    error "flat constraints: $partition has [llength $strobes] strobe clocks at its Gray pointers, not 4"
  }

  # strobe to core: lane FIFO words are read only after the synchronized Gray pointer shows them
  set_max_delay -ignore_clock_latency $period -from $strobes -to $core
  set_false_path -hold -from $strobes -to $core

  # a tighter bound on each Gray pointer bus keeps its bit-to-bit skew under 400 ps
  set_max_delay -ignore_clock_latency 400 -from $gray -to [get_pins $partition/*u_pointer_sync.stage1*/D]

  # core to strobe: the lane pointers' asynchronous clear, released only while the strobes are idle
  set_max_delay -ignore_clock_latency $period -from $core -to $strobes
  set_false_path -hold -from $core -to $strobes

  # the copy's scan clock pin carries core_clk in this mode, and is held low behind the pin as its own constraints
  # hold that port
  set_case_analysis 0 [get_pins -of_objects [get_nets $partition/scan_clk] -filter "direction == input"]

  # scan inputs, which scan_en = 0 keeps from being captured in this mode
  set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*" $partition/*] -filter "name == SI"]
  if {[llength $scan_inputs]} {
    set_false_path -hold -from [all_registers] -to $scan_inputs
  }

  # scan chain hops between clock roots, held off by scan_en = 0 in this mode
  set lockups [get_cells -quiet $partition/scan_lockup_*]
  if {[llength $lockups]} {
    set_max_delay -ignore_clock_latency $period -from $lockups
    set_false_path -hold -from $lockups
  }
}
