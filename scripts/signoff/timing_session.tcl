set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set platform $::env(PLATFORM_DIR)
set here [file dirname [info script]]
file mkdir $out

proc require {path} {
  if {![file isfile $path]} {
    error "timing session: missing input $path"
  }
  return $path
}

# one row of tab-separated fields
proc row {channel args} {
  puts $channel [join $args \t]
}

set record [open $out/session.part w]
row $record level $level
row $record mode $mode
row $record corner $corner

# kit
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

# sign-off's releases; the kit also holds a second SIMPLE_RVT_FF set, which is not read
foreach flavor {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set library [require $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release]
    read_liberty $library
    row $record library $library
  }
}

# netlists
set channel_netlist [require $::env(TIMING_CHANNEL_NETLIST)]
set channel_spef [require $::env(TIMING_CHANNEL_SPEF)]
row $record netlist dte_channel $channel_netlist
row $record parasitics dte_channel $channel_spef
read_verilog $channel_netlist

if {$level eq "dte"} {
  # the transpose buffers have a typical view only, read at every corner
  read_lef [require $::env(SRAM_LEF)]
  read_liberty [require $::env(SRAM_LIB)]
  row $record library $::env(SRAM_LIB)
  set top_netlist [require $::env(TIMING_TOP_NETLIST)]
  set top_spef [require $::env(TIMING_TOP_SPEF)]
  row $record netlist dte $top_netlist
  row $record parasitics dte $top_spef
  read_verilog $top_netlist
  link_design -hier dte
} else {
  link_design dte_channel
}

# partition copies
set partitions {}
if {$level eq "dte"} {
  # the linker gives every copy after the first a module of its own (dte_channel_u_channel1 and so on)
  foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match dte_channel* [get_property $cell ref_name]]} {
      lappend partitions [get_full_name $cell]
    }
  }
  set partitions [lsort $partitions]
  if {$partitions ne {u_channel0 u_channel1 u_channel2 u_channel3}} {
    error "timing session: partition copies are '$partitions', not u_channel0 to u_channel3"
  }
}

# parasitics
# the port loads of the constraints are timed right only once the file with the ports is read after them,
# so that file is read again below
if {$level eq "dte"} {
  set port_spef $top_spef
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $channel_spef
  }
} else {
  set port_spef $channel_spef
  read_spef $channel_spef
}

# constraints
# the partition's shift settings go ahead of the block's constraints, which measure the clocks' mean arrivals
set ::clock_tree_built 1
if {$level eq "dte" && $mode eq "shift"} {
  row $record constraints [require $here/timing_flat_shift.sdc]
  source $here/timing_flat_shift.sdc
}
set sdc [require $::env(TIMING_SDC)]
row $record constraints $sdc
read_sdc $sdc
if {$level eq "dte" && $mode eq "func"} {
  row $record constraints [require $here/timing_flat_func.sdc]
  source $here/timing_flat_func.sdc
}

if {[info exists ::env(TIMING_OVERLAY)] && $::env(TIMING_OVERLAY) ne ""} {
  set overlay [require $::env(TIMING_OVERLAY)]
  row $record overlay $overlay
  source $overlay
}

set_propagated_clock [all_clocks]
read_spef $port_spef

# no path of a register that takes no clock is timed, as when a case analysis stops the clock that it runs on
set unclocked [lmap pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  get_full_name $pin
}]
if {[llength $unclocked]} {
  error "timing session: [llength $unclocked] registers take no clock, first [lindex $unclocked 0]"
}
close $record

# measurements
set checks $::env(TIMING_CHECKS)
foreach check $checks {
  source [require $here/timing_$check.tcl]
}

# written last, so that its presence marks a whole session
file rename -force $out/session.part $out/session.tsv
set done [open $out/session.tsv a]
row $done checks {*}$checks
row $done end
close $done
