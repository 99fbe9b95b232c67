# Extracted parasitics for the timer, at every corner of the session

# The extraction runs in OpenROAD on the stage's DEF, because sign-off extracts so: the
# place-and-route tool's own extractor read 6.7% more wire capacitance on the same routes
# (run record "Flow and sign-off correlation").
proc read_extracted_parasitics {spef} {
  global corners flow_dir
  set def [file rootname $spef]_extract.def
  write_def $def
  set ::env(DEF_IN) $def
  set ::env(SPEF_OUT) $spef
  exec openroad -exit -no_splash $flow_dir/extract.tcl >& [file rootname $spef]_extract.log
  file delete $def
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
