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
