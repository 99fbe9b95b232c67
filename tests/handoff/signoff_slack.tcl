# Netlist and SPEF slacks against the sign-off figures of a run on the same layout
#   tclsh tests/handoff/signoff_slack.tcl REPORT_JSON SIGNOFF_CSV DEF_PATH DEF_HASH SUMMARY TOLERANCE_PS OPEN_LIST
#
# OPEN_LIST names the comparisons that are known misses, one row each, "signoff_slack.setup"
# or "signoff_slack.hold" followed by the figure and the cause. A listed comparison that
# misses is printed as OPEN and does not fail the check; a listed one that is met fails,
# so that its row goes.

package require json
if {[llength $argv] != 7} {
  puts "FAIL signoff_slack: seven arguments expected, got [llength $argv]"
  exit 1
}
lassign $argv report_path csv_path def_path def_hash summary_path tolerance open_path
set open_items {}
set file [open $open_path]
foreach line [split [read $file] \n] {
  if {[regexp {^signoff_slack\.(setup|hold)\s} $line -> item]} {
    lappend open_items $item
  } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
    puts "FAIL signoff_slack: unread line in $open_path: $line"
    exit 1
  }
}
close $file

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
set failures 0
foreach {item ours theirs} [list setup $setup $signoff_setup hold $hold $signoff_hold] {
  set text [format "%s %.1f ps against sign-off's %.1f ps" $item $ours $theirs]
  set met [expr {abs($ours - $theirs) <= $tolerance}]
  set listed [expr {$item in $open_items}]
  if {$met && $listed} {
    puts "FAIL signoff_slack: $text, within $tolerance ps, so its row in $open_path must go"
    incr failures
  } elseif {$met} {
    puts "PASS signoff_slack: $text, within $tolerance ps"
  } elseif {$listed} {
    puts "OPEN signoff_slack: $text, more than $tolerance ps apart, listed in $open_path"
  } else {
    puts "FAIL signoff_slack: $text, more than $tolerance ps apart"
    incr failures
  }
}
exit [expr {$failures > 0}]
