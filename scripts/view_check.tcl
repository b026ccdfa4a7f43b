set level $::env(VIEW_CHECK_LEVEL)
set corner $::env(VIEW_CHECK_CORNER)
set out $::env(VIEW_CHECK_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir [file dirname $out]

proc require {path} {
  if {![file isfile $path]} {
    error "view check: missing input $path"
  }
  return $path
}

proc row {channel args} {
  puts $channel [join $args \t]
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

proc ui_time {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

set record [open $out.part w]
row $record level $level
row $record corner $corner

# kit
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}

# the releases that sign-off reads, without the kit's second SIMPLE_RVT_FF set
foreach flavor {R L SL} {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty [require $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release]
  }
}

row $record units [sta::unit_scale time] [sta::unit_scale capacitance]

# macros
foreach lef [env_list VIEW_CHECK_MACRO_LEFS] {
  read_lef [require $lef]
}
foreach library [env_list VIEW_CHECK_MACRO_LIBS] {
  read_liberty [require $library]
  row $record library $library
}

# netlists
foreach netlist $::env(VIEW_CHECK_NETLISTS) {
  read_verilog [require $netlist]
  row $record netlist $netlist
}

# the partitions' parasitics go on instances, which only a linked hierarchy keeps
set instance_spefs [env_list VIEW_CHECK_INSTANCE_SPEFS]
if {[llength $instance_spefs]} {
  link_design -hier $level
} else {
  link_design $level
}

# partition copies, for constraints that name them
set partitions [dict keys $instance_spefs]

# parasitics
set spef [require $::env(VIEW_CHECK_SPEF)]
row $record parasitics $spef
read_spef $spef
foreach {instance path} $instance_spefs {
  row $record parasitics [require $path] $instance
  read_spef -path $instance $path
}

# constraints
# the port budgets are set against the mean arrival of the built tree
set ::clock_tree_built 1
foreach sdc $::env(VIEW_CHECK_SDC) {
  row $record constraints [require $sdc]
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# port loads from the constraints take effect only once the top's parasitics are read after them
read_spef $spef

# clocks
set clock_ports {}
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  set sources [lmap source [$clock sources] {get_full_name $source}]
  set origins {}
  if {[$clock is_generated]} {
    # the block's forwarded clocks leave from its own stages; the fanin is taken flat so that, with the hierarchy
    # linked, it still reaches the master's port whatever modules the stages stand in
    foreach pin [get_fanin -to [$clock sources] -startpoints_only -flat] {
      if {[$pin is_top_level_port] && [get_full_name $pin] ni $sources} {
        lappend origins [get_full_name $pin]
      }
    }
  }
  row $record clock [get_name $clock] [join $sources ,] [ui_time $rise] [ui_time $fall] \
    [$clock is_generated] [join [lsort -unique $origins] ,]
  foreach source $sources {
    dict lappend clock_ports $source $clock
  }
}

# ports
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  row $record port $name $direction \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall] \
    [get_property $port slew_min_rise] [get_property $port slew_min_fall] \
    [format %.4f [sta::capacitance_sta_ui $load]]
}

# input checks
# setup figures are the capture edge less its uncertainty less the required time at the pin, and hold
# figures the reverse
# a path's points carry the pin's worst required time over all its ends, so each end's own comes from its arrivals
proc input_ends {port side transition} {
  return [find_timing_paths -${transition}_from $port -path_delay $side \
    -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}

foreach port $data_inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      foreach end [input_ends $port $side $transition] {
        set endpoint [get_property $end endpoint]
        if {[$endpoint is_top_level_port]} continue
        set start_arrival [sta::time_sta_ui [[lindex [$end points] 0] arrival]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set required [sta::time_sta_ui [$end data_required_time]]
        set own_required [expr {$required - ($arrival - $start_arrival)}]
        set edge [$end target_clk_edge]
        if {$edge eq "NULL"} {
          row $record unclocked $name [get_full_name $endpoint] $side $transition
          continue
        }
        set clock [get_name [$edge clock]]
        set margin [sta::time_sta_ui [$end margin]]
        set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
        set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]}]
        if {$side eq "max"} {
          set reference [expr {$required + $margin - $clock_delay}]
          set value [expr {$reference - $own_required}]
        } else {
          set reference [expr {$required - $margin - $clock_delay}]
          set value [expr {$own_required - $reference}]
        }
        set kind [expr {[$end is_path_delay] ? "bound" : [$end check_role]}]
        row $record check $name $clock [$edge transition] $side $transition [format %.4f $value] \
          [format %.4f $own_required] [format %.4f $reference] [format %.4f $clock_delay] [format %.4f $latency] \
          $kind [get_full_name $endpoint]
      }
    }
  }
}

# a view's delays are derated where the level that reads it is timed, while its checks are taken as they
# stand, so the checks above keep the derates and the delays below are measured without them
unset_timing_derate

# {clock edge} {rise {early late} fall {early late}} of every clock edge that reaches the pin
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> \
          clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach transition {rise fall} {
      set early [set ${transition}_early]
      set late [set ${transition}_late]
      if {$early ne "---" && $late ne "---"} {
        dict set found [list $clock $edge] $transition [list $early $late]
      }
    }
  }
  return $found
}

proc edge_time {clock edge} {
  lassign [[get_clocks $clock] waveform] rise fall
  return [sta::time_sta_ui [expr {$edge eq "^" ? $rise : $fall}]]
}

# clock to output: arrivals at each output, from the clock edge at its source
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict for {key transitions} [arrivals $port] {
    lassign $key clock edge
    set start [edge_time $clock $edge]
    dict for {transition times} $transitions {
      lassign $times early late
      row $record arrival $name $clock $edge $transition \
        [format %.4f [expr {$early - $start}]] [format %.4f [expr {$late - $start}]] $early $late
    }
  }
}

# clock insertion: arrivals at the registers of each clock that enters at a port
foreach clock [all_clocks] {
  if {[$clock is_generated] || [$clock is_virtual]} continue
  set name [get_name $clock]
  set sinks [concat [all_registers -rise_clock $clock -clock_pins] [all_registers -fall_clock $clock -clock_pins]]
  set sinks [lsort -unique $sinks]
  set bounds {}
  foreach sink $sinks {
    dict for {key transitions} [arrivals $sink] {
      lassign $key from edge
      if {$from ne $name} continue
      set start [edge_time $clock $edge]
      dict for {transition times} $transitions {
        lassign $times early late
        set early [expr {$early - $start}]
        set late [expr {$late - $start}]
        if {[dict exists $bounds $edge]} {
          lassign [dict get $bounds $edge] low high
          set early [expr {min($early, $low)}]
          set late [expr {max($late, $high)}]
        }
        dict set bounds $edge [list $early $late]
      }
    }
  }
  dict for {edge times} $bounds {
    lassign $times early late
    row $record insertion $name $edge [format %.4f $early] [format %.4f $late] [llength $sinks]
  }
}

# paths from inputs straight to outputs
foreach port $data_inputs {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach transition {rise fall} {
      foreach end [input_ends $port $side $transition] {
        set endpoint [get_property $end endpoint]
        if {![$endpoint is_top_level_port]} continue
        set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [[lindex [$end points] 0] arrival]}]]
        row $record through $name [get_full_name $endpoint] $side $transition [$end end_transition] [format %.4f $delay]
      }
    }
  }
}

close $record
file rename -force $out.part $out
set done [open $out a]
row $done end
close $done
