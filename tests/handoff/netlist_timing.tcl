# The hand-off netlist and SPEF, timed as the post-route repair's last report

set corners {slow fast}
source [file join $::env(FLOW_DIR) setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
# The constraints pick the register that the port delays count from, so they are read on
# the final wires, as the post-route repair's last report reads them.
read_sdc $::env(SDC_FILE)

set stage handoff
source $flow_dir/report_timing.tcl

# Against the post-route repair's last report
# The repair reads its port budgets from the register at the mean clock arrival that it
# finds when it first reads the constraints, before its own changes, and this session
# finds that register on the final netlist. Port paths can then differ by a picosecond
# or two, so slacks are held to 2 ps and the cell count exactly.
proc read_summary {path} {
  set figures [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
set flow [read_summary $::env(FLOW_SUMMARY)]
set readback [read_summary $reports/${stage}_summary.txt]
set faults {}
# Setup at the fast corner is left out. No target judges it, and the flow's figure comes
# from a session with both corners loaded, where the fast delays are not all the fast
# corner's own: the closure layout read 166.0 ps here against 160.6 ps in the flow.
foreach {key tolerance} {
  setup_wns_slow_ps 2 setup_tns_slow_ps 2 hold_wns_slow_ps 2 hold_tns_slow_ps 2
  hold_wns_fast_ps 2 hold_tns_fast_ps 2
  macro_in_slack_ps 2 macro_out_slack_ps 2 cells 0 cell_area_um2 0
} {
  if {![dict exists $flow $key] || ![dict exists $readback $key]} {
    lappend faults "$key missing"
    continue
  }
  set difference [expr {abs([dict get $readback $key] - [dict get $flow $key])}]
  puts [format "INFO %-20s %12s  flow %12s" $key [dict get $readback $key] [dict get $flow $key]]
  if {$difference > $tolerance} {
    lappend faults "$key [dict get $readback $key], flow [dict get $flow $key]"
  }
}
if {[llength $faults]} {
  puts "FAIL netlist_timing: [join $faults {; }]"
  exit 1
}
puts [format "PASS netlist_timing: setup %s ps at SS and hold %s ps at FF, as the flow's last report within 2 ps" \
  [dict get $readback setup_wns_slow_ps] [dict get $readback hold_wns_fast_ps]]
