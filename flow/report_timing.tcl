# Timing reports of a stage: worst paths, slack on macro paths, area and Vt mix
# Needs $stage, $reports and estimated or extracted parasitics.

set report $reports/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Macro paths: into the macros' pins, and out of their clock-to-output arcs
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
report_checks -path_delay max -to $macro_inputs -group_path_count 3 -digits 1 > $reports/${stage}_macro_paths.rpt
report_checks -path_delay max -from $macros -group_path_count 3 -digits 1 >> $reports/${stage}_macro_paths.rpt

proc path_slack {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  set worst 1e30
  foreach path_end $ends {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Worst and total negative slack of one side at one corner, over every endpoint that misses
proc corner_slack {side corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  set total 0.0
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  list $worst $total
}

set lines {}
foreach corner $corners {
  foreach {side label} {max setup min hold} {
    lassign [corner_slack $side $corner] worst total
    lappend lines [format "${label}_wns_${corner}_ps %.1f" $worst]
    lappend lines [format "${label}_tns_${corner}_ps %.1f" $total]
  }
}
lappend lines [format "wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "macro_in_slack_ps %.1f" [path_slack -to $macro_inputs]]
lappend lines [format "macro_out_slack_ps %.1f" [path_slack -from $macros]]

# Slew and load as sign-off judges them. Scan enable and test mode switch between the
# modes, so their edges count even where this mode's case analysis holds them.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt
lappend lines "slew_violations [sta::max_slew_violation_count]"
lappend lines "cap_violations [sta::max_capacitance_violation_count]"
lappend lines [format "slew_slack_ps %.1f" [sta::max_slew_check_slack]]
read_sdc $::env(SDC_FILE)

set cells 0
set slvt 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
lappend lines "cells $cells"
lappend lines [format "cell_area_um2 %.0f" $area]
lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
set summary [open $reports/${stage}_summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
