# Netlist and SPEF slacks against the sign-off figures of a run on the same layout
#   tclsh tests/handoff/signoff_slack.tcl REPORT_JSON SIGNOFF_CSV DEF_PATH DEF_HASH SUMMARY TOLERANCE_PS

package require json
lassign $argv report_path csv_path def_path def_hash summary_path tolerance

if {![file exists $report_path]} {
  puts "INFO signoff_slack: no sign-off report at $report_path, so nothing to compare"
  exit 0
}
set file [open $report_path]
set report [json::json2dict [read $file]]
close $file
set inputs [dict get $report inputs]
if {![dict exists $inputs $def_path] || [dict get $inputs $def_path] ne $def_hash} {
  puts "INFO signoff_slack: the last sign-off run read another layout than $def_path, so nothing to compare"
  exit 0
}

set recorded [dict create]
set file [open $csv_path]
foreach line [lrange [split [read $file] \n] 1 end] {
  lassign [split $line ,] name figure value
  if {$figure ne ""} {
    dict set recorded $figure $value
  }
}
close $file
set figures [dict get $report figures]
foreach key {setup_slack_ns hold_slack_ns} {
  if {![dict exists $recorded $key]} {
    puts "FAIL signoff_slack: $csv_path has no $key"
    exit 1
  }
  if {![dict exists $figures $key] || abs([dict get $figures $key] - [dict get $recorded $key]) > 1e-6} {
    puts "INFO signoff_slack: $csv_path was not recorded from the last sign-off run, so nothing to compare"
    exit 0
  }
}

set netlist [dict create]
set file [open $summary_path]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set netlist {*}$line
  }
}
close $file
set setup [dict get $netlist wns_ps]
set hold [expr {min([dict get $netlist hold_wns_slow_ps], [dict get $netlist hold_wns_fast_ps])}]
set signoff_setup [expr {1000.0 * [dict get $recorded setup_slack_ns]}]
set signoff_hold [expr {1000.0 * [dict get $recorded hold_slack_ns]}]
set text [format "setup %.1f ps against sign-off's %.1f ps, hold %.1f ps against %.1f ps" $setup $signoff_setup $hold $signoff_hold]
if {abs($setup - $signoff_setup) > $tolerance || abs($hold - $signoff_hold) > $tolerance} {
  puts "FAIL signoff_slack: $text, more than $tolerance ps apart"
  exit 1
}
puts "PASS signoff_slack: $text, within $tolerance ps"
