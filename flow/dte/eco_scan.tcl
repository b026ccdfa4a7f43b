source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
}
read_db $::env(STAGE_INPUT)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/detail_route.tcl

# the shift mode on the sign-off's extraction, read ahead of the constraints as the sign-off reads it, with the
# exceptions of the shift-mode repair
proc shift_mode {label} {
  global flow_results cts_corners shift_hold_free_enables
  write_def $flow_results/5_3_eco_scan_wires.def
  read_def_extraction $flow_results/5_3_eco_scan_wires.def $flow_results/5_3_eco_scan.spef $cts_corners
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  if {$shift_hold_free_enables} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set_false_path -hold -from [get_ports {scan_mode scan_en}]
  }
  set_propagated_clock [all_clocks]
  set_false_path -hold -to [all_outputs]
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name == dte_channel || ref_name == fakeregfile_128x64"] \
    -filter "direction == input"]
  puts [format "%s: shift mode hold WNS %.1f ps, TNS %.1f ps" $label [sta::worst_slack -min] [sta::total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 3 -format end
}
shift_mode "before the hold cell removal"
set hold_before [sta::worst_slack -min]

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc early_arrival {pin edge} {
  get_property [sta_pin $pin] arrival_min_$edge
}

# hold cells that stand alone between a net and one scan input, and what the hop would keep without them
# the estimate takes the wire behind the cells away with them, so it reads low by that wire's delay
set block [ord::get_db_block]
set removable {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set capture [$inst findITerm SI]
  set cells {}
  set net [$capture getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch] || ![string match HB* [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $cells] || [$net isDoNotTouch]} {
    continue
  }
  set rise [get_property [sta_pin $capture] slack_min_rise]
  set fall [get_property [sta_pin $capture] slack_min_fall]
  set edge [expr {$fall < $rise ? "fall" : "rise"}]
  set through [expr {[early_arrival $capture $edge] - [early_arrival [[lindex $cells end] findITerm A] $edge]}]
  if {min($rise, $fall) - $through >= $eco_scan_hold_margin} {
    lappend removable [list $capture $cells]
  } else {
    incr kept
  }
}

# the cells out, each scan input on the net ahead of them, and those nets routed again
# the repair is not run here: on these parasitics it padded every hop up to 17.8 ps, 4,640 cells for one miss
file mkdir $flow_results/reports
remove_fillers
global_route -start_incremental
set removed 0
set changed_nets {}
foreach item $removable {
  lassign $item capture cells
  set source [[[lindex $cells end] findITerm A] getNet]
  set flop [$capture getInst]
  set kept_flop [$flop isDoNotTouch]
  $flop setDoNotTouch 0
  $capture disconnect
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    foreach iterm [$cell getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $cell
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  $capture connect $source
  $flop setDoNotTouch $kept_flop
  lappend changed_nets $source
}
puts "ECO: $removed hold cells taken off [llength $removable] scan inputs, $kept scan inputs keep theirs"

foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set violations [route_clean $flow_results/reports/5_3_eco_scan_drc.rpt $route_calls]
if {$violations} {
  write_def $flow_results/5_3_eco_scan_failed.def
  error "ECO: $violations routing violations left after the scan hold cells"
}

# the scan inputs' port cells, which the next step swaps, may still miss here
shift_mode "after the hold cell removal"
if {[sta::worst_slack -min] < min(0, $hold_before)} {
  error "ECO: the hold cell removal left the shift mode missing hold"
}
save_stage 5_3_eco_scan
