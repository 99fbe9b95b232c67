# Extracted parasitics for the timer, at every corner of the session

# The technology LEF gives the cut layers no resistance, so the extraction would count vias
# as shorts. They get the platform's resistance per cut, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# The extraction reaches the timer only through a SPEF file, read once for each corner.
proc read_extracted_parasitics {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
