set platform_dir $::env(PLATFORM_DIR)
set level $::env(IR_LEVEL)
set out_dir $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set activity $::env(IR_ACTIVITY)

# inputs
set inputs [list $::env(IR_DEF) $::env(IR_SDC) $::env(IR_POWER)]
lappend inputs {*}$::env(IR_LEFS) {*}$::env(IR_LIBS)
if {$::env(IR_BLOCK_FIGURES) ne ""} {
  lappend inputs $::env(IR_BLOCK_FIGURES)
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {$missing ne {}} {
  foreach path $missing {
    puts "ir: $level: missing input $path"
  }
  exit 1
}

proc read_figures {path} {
  set figures {}
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[llength $line] >= 2} {
      dict set figures [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source
  return $figures
}

# the level's layout, with the kit's cells at SS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach flavor {RVT LVT SLVT} {
  foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply pins that the layout left off their nets
set unjoined 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unjoined
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# timing and parasitics for the power estimate
read_sdc $::env(IR_SDC)
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics "extracted, clocks propagated"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}
set_power_activity -input -activity $activity

# instances by kind
set cells {}
set skipped {}
set macros {}
foreach sta_inst [get_cells *] {
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} && ![string match DECAP* [$master getName]]} {
    dict set skipped [$inst getName] 1
  } elseif {[string match CORE* $type]} {
    lappend cells [list $inst $sta_inst]
  } else {
    dict set macros [$inst getName] [$master getName]
  }
}

# standard cells: the estimate, scaled to the workload where the sign-off run gives one
set estimate 0.0
foreach pair $cells {
  lassign $pair inst sta_inst
  set power([$inst getName]) [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
  set estimate [expr {$estimate + $power([$inst getName])}]
}
set power_figures [read_figures $::env(IR_POWER)]
set power_source [dict get $power_figures source]
if {$power_source eq "workload"} {
  set cells_mw [dict get $power_figures cells_mw]
  if {$estimate <= 0} {
    puts "ir: $level: the estimate gives the cells no power to scale"
    exit 1
  }
  set scale [expr {$cells_mw * 1e-3 / $estimate}]
  foreach pair $cells {
    set inst [lindex $pair 0]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power([$inst getName]) * $scale}]
  }
} else {
  set cells_mw [expr {$estimate * 1e3}]
}

# macros: fixed powers from the specification, a hardened partition at its own run's figure
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
if {$::env(IR_BLOCK_FIGURES) ne ""} {
  set block_figures [read_figures $::env(IR_BLOCK_FIGURES)]
  dict set macro_mw [dict get $block_figures level] \
    [expr {[dict get $block_figures cells_mw] + [dict get $block_figures macros_mw]}]
}
set macro_total 0.0
dict for {name master} $macros {
  if {![dict exists $macro_mw $master]} {
    puts "ir: $level: no power given for macro $name ($master)"
    exit 1
  }
  set milliwatts [dict get $macro_mw $master]
  set_pdnsim_inst_power -inst $name -power [expr {$milliwatts * 1e-3}]
  set macro_total [expr {$macro_total + $milliwatts}]
}

# sources: points along every supply pin on the net's highest pin layer, a micron apart
proc write_sources {net_name path} {
  global block dbu supply
  set net [$block findNet $net_name]
  set boxes {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
  }
  if {$boxes eq {}} {
    puts "ir: the net $net_name has no supply pin"
    exit 1
  }
  set top [lindex [lsort -integer -decreasing [lmap box $boxes { [$box getTechLayer] getRoutingLevel }]] 0]
  set voltage [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
  set file [open $path w]
  set points 0
  set shapes 0
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] != $top} {
      continue
    }
    set layer_name [$layer getName]
    incr shapes
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set size [expr {max(1.0, $y1 - $y0)}]
      for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
        puts $file [format "%.4f,%.4f,%.4f,%g" $x [expr {($y0 + $y1) / 2}] $size $voltage]
        incr points
      }
    } else {
      set size [expr {max(1.0, $x1 - $x0)}]
      for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 1.0}]} {
        puts $file [format "%.4f,%.4f,%.4f,%g" [expr {($x0 + $x1) / 2}] $y $size $voltage]
        incr points
      }
    }
  }
  close $file
  return [list $layer_name $shapes $points]
}

# worst drop at the cells and at each macro's supply terminal, from the voltage of every supply pin
proc read_voltages {path rail} {
  global skipped macros supply cells level
  set nominal [expr {$rail eq "VDD" ? $supply : 0.0}]
  set worst {0.0 none 0 0}
  set terminals {}
  set seen {}
  set rows 0
  set source [open $path]
  gets $source
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    set name [join [lrange $fields 0 end-5] ,]
    lassign [lrange $fields end-4 end] terminal layer x y voltage
    if {![string is double -strict $voltage]} {
      puts "ir: unread line in $path: $line"
      exit 1
    }
    incr rows
    set drop [expr {abs($nominal - $voltage) * 1e3}]
    if {[dict exists $macros $name]} {
      if {![dict exists $terminals $name] || $drop > [dict get $terminals $name]} {
        dict set terminals $name $drop
      }
    } elseif {![dict exists $skipped $name]} {
      dict set seen $name 1
      if {$drop > [lindex $worst 0]} {
        set worst [list $drop $name $x $y]
      }
    }
  }
  close $source

  # a cell or macro that no node feeds would leave its current out
  if {[dict size $seen] != [llength $cells]} {
    puts "ir: $level: $rail feeds [dict size $seen] of [llength $cells] cells"
    exit 1
  }
  dict for {name master} $macros {
    if {![dict exists $terminals $name]} {
      puts "ir: $level: $rail does not feed $name ($master)"
      exit 1
    }
  }
  return [list $worst $terminals]
}

file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $supply
set figures [open $out_dir/$level.figures w]
puts $figures "level $level"
puts $figures "layout $::env(IR_DEF)"
puts $figures "parasitics {$parasitics}"
puts $figures "supply_v $supply"
puts $figures "activity $activity"
puts $figures "power_source $power_source"
if {[dict exists $power_figures reason]} {
  puts $figures "power_reason [join [dict get $power_figures reason]]"
}
puts $figures "estimate_mw [format %.3f [expr {$estimate * 1e3}]]"
puts $figures "cells_mw [format %.3f $cells_mw]"
puts $figures "macros_mw [format %.3f $macro_total]"
puts $figures "cells [llength $cells]"
puts $figures "supply_pins_joined $unjoined"
foreach rail {VDD VSS} {
  set sources [write_sources $rail $out_dir/$level.$rail.vsrc]
  analyze_power_grid -net $rail -vsrc $out_dir/$level.$rail.vsrc -voltage_file $out_dir/$level.$rail.voltage.csv
  lassign [read_voltages $out_dir/$level.$rail.voltage.csv $rail] worst terminals
  puts $figures "sources $rail $sources"
  puts $figures "cells_drop_mv $rail [format %.3f [lindex $worst 0]] [lrange $worst 1 end]"
  dict for {name drop} $terminals {
    puts $figures "terminal_drop_mv $rail $name [dict get $macros $name] [format %.3f $drop]"
  }
}
close $figures
puts "ir: $level: figures in $out_dir/$level.figures"
