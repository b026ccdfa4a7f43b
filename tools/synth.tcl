lassign $argv level out
set sources [lrange $argv 2 end]
set nldm $::env(PLATFORM_DIR)/lib/NLDM

# slow corner libraries, every threshold, macro last
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_*_220122 SIMPLE_*_211120 AO_*_211120 OA_*_211120} {
    lappend libraries $nldm/asap7sc7p5t_[string map [list * ${vt}_SS_nldm] $group].lib.gz
  }
}
lappend libraries $nldm/fakeregfile_128x64.lib
read_liberty $libraries

# tiny cells and scan flops stay out, and every flop needs a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# design
if {$level eq "dte"} {
  read_rtl -top dte -blackbox dte_channel $sources
} else {
  read_rtl -top $level $sources
}
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# synthesis does not stop a clock at a mux whose select is held by case analysis, so the scan clock
# would capture every functional path; it is removed here and timed in the shift mode at sign-off
delete_clock [get_clocks scan_clk]

# the write lanes leave straight from their launch flops, and their window is set by the forwarded
# clock's own tree, which synthesis does not model
if {$level eq "dte"} {
  set_false_path -to [get_ports {ch*_wr_dq* ch*_ca*}]
}

# clock gates that the RTL places stay, also those held open
set gates [get_cells -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# aim at 90% of the period, so that placement, the clock tree and the derates find margin left
# the top aims at 85%: its host ports' range compare came out as a chain of twelve gates, which the top's clock
# tree, one mux and one partition level deeper since the scan clock rebuild, no longer affords
if {$level eq "dte"} {
  set_layout_estimate -figures {aim 0.85}
} else {
  set_layout_estimate -figures {aim 0.9}
}

synthesize -stages $out/stages
write_netlist $out/$level.v

# reports
report_results > $out/$level.report
report_design_area >> $out/$level.report

set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_SL]]
set share [format "slvt cells %d of %d (%.1f%%)" $slvt [llength $cells] [expr {100.0 * $slvt / max(1, [llength $cells])}]]
puts $share
set report [open $out/$level.report a]
puts $report $share
close $report

report_checks -path_count 5 >> $out/$level.report
report_cell_usage > $out/$level.cells
