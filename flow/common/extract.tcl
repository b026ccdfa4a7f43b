# extracted wires for the timer, through a parasitics file, since the timer takes them from nowhere else
# the technology LEF gives the vias no resistance, so each cut layer takes the platform's figure (ohms a cut) first
proc extract_wires {spef} {
  global platform_dir
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# parasitics of a routed DEF as the sign-off extracts them, in a session of its own, read for each corner
# the router's own extraction gives the tile handshake's long nets 3 to 16% less capacitance than the sign-off's,
# from the database and from the DEF read afresh alike, so a stage that judges its slack reads this one
proc read_def_extraction {def spef corners} {
  global flow_results
  set log $flow_results/logs/[file rootname [file tail $spef]]_extract.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef {*}$::env(DEF_EXTRACTOR) \
    $::env(FLOW_DIR)/common/extract_def.tcl >& $log}]} {
    error "extraction of $def failed, see $log"
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
