# Setup slack at the SRAM macros, or on the collar select paths, of a routed rtm layout at one corner
#   CHECK_PATHS=macros with the func constraints, or CHECK_PATHS=collar_select with the layout constraints;
#   DEF_IN, SPEF_IN, SDC_FILE, CORNER (SS, TT or FF) and PLATFORM_DIR set, MACRO_MARGIN_PS for macros, CASE_TCL optional
# Prints PASS or FAIL for each item and exits with 1 if any fails.

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# One corner a session, so that the port budgets' reference pin is this corner's
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_IN)

if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} {
  source $::env(CASE_TCL)
}

# Slack in ps, or empty where no constrained path passes
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) >= 1e20} {
    return ""
  }
  return $slack
}

# Worst of the slacks in {endpoint {kind slack}}, or empty
proc worst_slack {found} {
  set slacks [lmap entry [dict values $found] { lindex $entry 1 }]
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set failures 0

# Functional macro paths
# Every data, address and enable pin is an endpoint, and every read data pin a startpoint
# whose slack is the worst of the paths through it.
if {$::env(CHECK_PATHS) eq "macros"} {
  set margin $::env(MACRO_MARGIN_PS)
  set item macro_paths_$corner
  set figures [dict create]
  set untimed {}
  set constant 0
  set checked 0
  set low_pins {}
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set master [get_property $macro ref_name]
    dict set figures $master macros [expr {[dict exists $figures $master macros] ? [dict get $figures $master macros] + 1 : 1}]
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set side [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
      set slack [pin_slack $pin]
      if {$slack eq "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
      }
      if {$slack eq ""} {
        lappend untimed [get_full_name $pin]
        continue
      }
      incr checked
      set count [expr {[dict exists $figures $master ${side}_pins] ? [dict get $figures $master ${side}_pins] + 1 : 1}]
      dict set figures $master ${side}_pins $count
      if {![dict exists $figures $master ${side}_worst] || $slack < [dict get $figures $master ${side}_worst]} {
        dict set figures $master ${side}_worst $slack
        dict set figures $master ${side}_pin [get_full_name $pin]
      }
      if {$slack < $margin} {
        lappend low_pins [format "%s %+.1f ps" [get_full_name $pin] $slack]
      }
    }
  }

  set worst_in ""
  set worst_out ""
  foreach master [lsort [dict keys $figures]] {
    set entry [dict get $figures $master]
    set line [format "INFO %s %s: %d macros" $corner $master [dict get $entry macros]]
    foreach {side label} {in into out "out of"} {
      if {![dict exists $entry ${side}_worst]} {
        append line ", no timed pin $label them"
        continue
      }
      set slack [dict get $entry ${side}_worst]
      append line [format ", %d pins %s them worst %+.1f ps (%s)" [dict get $entry ${side}_pins] $label \
        $slack [dict get $entry ${side}_pin]]
      set worst_$side [expr {[set worst_$side] eq "" ? $slack : min([set worst_$side], $slack)}]
    }
    puts $line
  }
  # The link entry's three reserved bits are written as zero, so func mode's case analysis
  # makes those write data pins constant.
  if {$constant} {
    puts "INFO $corner: $constant macro input pins are constant in this mode and have no path"
  }
  puts "NOTE the SRAMs have a typical-only timing view, read at every corner with twice the cells' derate, so these slacks are estimates"

  if {![dict size $figures] || $worst_in eq "" || $worst_out eq ""} {
    puts "FAIL $item: no timed macro pin found on one side ([dict size $figures] macros, $checked pins)"
    incr failures
  } else {
    set detail [format "%d macro pins, worst %+.1f ps into and %+.1f ps out of the macros, margin %s ps" \
      $checked $worst_in $worst_out $margin]
    if {[llength $low_pins]} {
      puts "FAIL $item: $detail; [llength $low_pins] pins below: [lrange [lsort -real -index end-1 $low_pins] 0 4]"
      incr failures
    } else {
      puts "PASS $item: $detail"
    }
  }
  if {[llength $untimed]} {
    puts "FAIL macro_pins_untimed_$corner: [llength $untimed] macro pins on no constrained path: [lrange $untimed 0 4]"
    incr failures
  }
}

# Collar select paths
# The layout constraints time the select of each strip like any other path, in one cycle. It
# needs two, and is held here to two for setup, with hold at the launch edge as usual. The strip
# register of the BIST controller takes the select with the enable low (command of SELECT) and
# the enable two cycles later (SELECT, CLEAR, MARCH). It drops the select after CAPTURE, four
# cycles after the enable has fallen, and the hold on the datapath falls two cycles later. The
# assertion select_while_idle in every SRAM wrapper checks, in each testbench run, that both the
# functional and the BIST enable of the macro are low in the cycle in which the select changes
# and in the cycle before. The first edge after a change therefore finds the macro disabled
# whatever the select has reached. The compare flag's input is gated by the same BIST enable,
# and the scan input of the next flop in the chain is not captured while scan_en is low, so no
# endpoint of the select captures it before the second edge.
if {$::env(CHECK_PATHS) eq "collar_select"} {
  set select_cycles 2
  set select_pins [collar_select_registers]
  set select_cells [get_cells -of_objects $select_pins]

  set reached [dict create]
  foreach pin $select_pins {
    foreach end [get_fanout -from $pin -endpoints_only -trace_arcs all] {
      dict set reached [get_full_name $end] 1
    }
  }

  # Endpoints by kind: the macro pin's name, or the register pin's
  proc endpoint_kind {pin} {
    set name [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {}]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return "macro $name"
    }
    return "register $name"
  }

  # {endpoint {kind slack}} of the worst path to each endpoint. Path ends last only until the
  # next search or constraint change, so they are read at once.
  proc select_slacks {cells side} {
    set found [dict create]
    foreach path_end [find_timing_paths -from $cells -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set name [get_full_name $end]
      if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 1]} {
        dict set found $name [list [endpoint_kind $end] $slack]
      }
    }
    return $found
  }

  set one_cycle [select_slacks $select_cells max]
  set_multicycle_path -setup $select_cycles -from $select_cells
  set_multicycle_path -hold [expr {$select_cycles - 1}] -from $select_cells
  set two_cycle [select_slacks $select_cells max]
  set hold [select_slacks $select_cells min]

  set kinds [dict create]
  foreach {label found} [list one $one_cycle two $two_cycle hold $hold] {
    dict for {name entry} $found {
      lassign $entry kind slack
      dict set kinds $kind $label $name $slack
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    set line [format "INFO %s select to %s: %d endpoints" $corner $kind [dict size [dict get $kinds $kind two]]]
    foreach {label text} {one "one cycle" two "two cycles" hold "hold"} {
      if {[dict exists $kinds $kind $label]} {
        append line [format ", %s %+.1f ps" $text [tcl::mathfunc::min {*}[dict values [dict get $kinds $kind $label]]]]
      }
    }
    puts $line
  }

  set missing {}
  foreach end [dict keys $reached] {
    if {![dict exists $two_cycle $end]} {
      lappend missing $end
    }
  }
  set summary [format "%d select registers, %d endpoints" [llength $select_pins] [dict size $two_cycle]]
  if {![dict size $two_cycle] || [llength $missing]} {
    puts "FAIL collar_select_timed_$corner: $summary timed of [dict size $reached] reached; untimed: [lrange $missing 0 4]"
    incr failures
  }
  set worst_one [worst_slack $one_cycle]
  set worst_two [worst_slack $two_cycle]
  set worst_hold [worst_slack $hold]
  if {$worst_one ne ""} {
    puts [format "INFO collar_select_one_cycle_%s: worst %+.1f ps, not a requirement" $corner $worst_one]
  }
  foreach {item worst bound} [list setup $worst_two "$select_cycles cycles" hold $worst_hold "the launch edge"] {
    if {$worst eq ""} {
      puts "FAIL collar_select_${item}_$corner: no path found"
      incr failures
    } elseif {$worst < 0} {
      puts [format "FAIL collar_select_%s_%s: %s, worst %+.1f ps at %s" $item $corner $summary $worst $bound]
      incr failures
    } else {
      puts [format "PASS collar_select_%s_%s: %s, worst %+.1f ps at %s" $item $corner $summary $worst $bound]
    }
  }
}

if {$::env(CHECK_PATHS) ni {macros collar_select}} {
  puts "FAIL check_macro_paths: CHECK_PATHS is '$::env(CHECK_PATHS)', not macros or collar_select"
  incr failures
}

if {$failures} {
  puts "check_macro_paths: FAIL ($failures)"
  exit 1
}
puts "check_macro_paths: PASS"
