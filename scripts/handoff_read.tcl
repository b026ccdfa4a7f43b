set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set platform $::env(PLATFORM_DIR)
set corners {SS TT FF}

proc require {path} {
  if {![file isfile $path]} {
    error "handoff read: missing $path"
  }
  return $path
}

# abstracts after the kit's
read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  read_lef [require $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set masters [list $level]
if {$level eq "dte"} {
  read_lef [require $::env(SRAM_LEF)]
  read_lef [require $::env(CHANNEL_DIR)/dte_channel.lef]
  read_lef [require $folder/dte_strobe_trim.lef]
  lappend masters dte_channel dte_strobe_trim
}
read_lef [require $folder/$level.lef]
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    error "handoff read: no master $name in the abstracts"
  }
  puts [format "handoff read: abstract %s, %s, %.3f x %.3f um, %d pins" $name [$master getType] \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
}

# timing views, one scene a corner
# sign-off's releases; the kit also holds a second SIMPLE_RVT_FF set, which is not read
define_corners {*}$corners
foreach corner $corners {
  set suffix [string tolower $corner]
  foreach flavor {R L SL} {
    foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner [require $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release]
    }
  }
  if {$level eq "dte"} {
    read_liberty -corner $corner [require $::env(SRAM_LIB)]
    read_liberty -corner $corner [require $::env(CHANNEL_DIR)/dte_channel_$suffix.lib]
    read_liberty -corner $corner [require $folder/dte_strobe_trim_$suffix.lib]
  }
  read_liberty -corner $corner [require $folder/${level}_$suffix.lib]
}
foreach corner $corners {
  set suffix [string tolower $corner]
  foreach name $masters {
    if {![llength [get_lib_cells -quiet ${name}_$suffix/$name]]} {
      error "handoff read: no cell $name in the library ${name}_$suffix"
    }
  }
}
puts "handoff read: Liberty of [join $masters {, }] at [join $corners {, }]"

# netlist, linked against the views of its partitions and the kit
read_verilog [require $folder/$level.v]
link_design $level
set block [ord::get_db_block]
set used {}
foreach inst [$block getInsts] {
  dict set used [[$inst getMaster] getName] [[$inst getMaster] getType]
}
# fill, taps and other physical cells have no timing view
set unbound {}
dict for {name type} $used {
  if {[string match CORE_* $type] && $type ne "CORE"} {
    continue
  }
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend unbound $name
  }
}
if {[llength $unbound]} {
  error "handoff read: no Liberty cell for [join [lsort $unbound] {, }]"
}
puts "handoff read: netlist $level, [llength [$block getInsts]] instances of [dict size $used] masters, each with a view"
if {$level eq "dte"} {
  set partitions [get_cells -filter "ref_name == dte_channel" *]
  if {[llength $partitions] != 4} {
    error "handoff read: [llength $partitions] copies of dte_channel in the netlist, not 4"
  }
}

# parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner [require $folder/${level}_[string tolower $corner].spef]
}

# functional constraints with their figures, then the shift mode's for their syntax alone
set ::clock_tree_built 1
read_sdc [require $folder/${level}_func.sdc]
set_propagated_clock [all_clocks]
proc worst_end {corner side} {
  set path [lindex [find_timing_paths -corner $corner -path_delay $side -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [get_full_name [get_property $path endpoint]]
}
foreach corner $corners {
  puts [format "handoff read: func %s, %d clocks, setup WNS %.1f ps at %s, hold WNS %.1f ps at %s" $corner \
    [llength [all_clocks]] [sta::worst_slack -max -corner $corner] [worst_end $corner max] \
    [sta::worst_slack -min -corner $corner] [worst_end $corner min]]
}
read_sdc [require $folder/${level}_shift.sdc]
puts "handoff read: constraints shift, [llength [all_clocks]] clocks"
puts "handoff read: $level read back"
