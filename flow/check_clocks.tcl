# Holds the clock trees of a routed rtm layout to the port register window, and prints skew and insertion
#   DEF_IN, SDC_FILE and PLATFORM_DIR set, SPEF_IN, CASE_TCL and OPEN_ITEMS optional
# Prints PASS or FAIL for each clock at each corner and exits with 1 if any fails.

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

set corners {slow typical fast}
define_corners {*}$corners
foreach {corner tag} {slow SS typical TT fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_def $::env(DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Without a SPEF, as at the clock tree stage, the wires are estimated from the placement.
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_IN)
  }
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Port registers: those that take an input port with an input delay, or drive an output
# port with an output delay, on the west, east and north edges, whose ports have budgets.
# The south ports have none outside shift: the scan inputs are only bounded, but the timer
# still gives their paths to the first flop of each chain a clock.
set budget_ports {desc_* pay_* cpl_* ack0_* ack1_* egr0_* egr1_* ahb_*}
set port_registers {}
foreach path_end [find_timing_paths -from [get_ports -filter "direction == input" $budget_ports] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $path_end startpoint_clock] ne "NULL"} {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]] 1
  }
}
foreach path_end [find_timing_paths -to [get_ports -filter "direction == output" $budget_ports] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $path_end endpoint_clock] ne "NULL"} {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]] 1
  }
}

if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} {
  source $::env(CASE_TCL)
}

# Arrival of the rising clock edge at a clock pin, midway between early and late
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set port_window 30.0
set failures 0

# Known misses. A row of the file that OPEN_ITEMS names holds an item, the name prefix of the
# port registers it covers, the largest offset from the register mean that it allows in ps,
# then its reason. A port register outside the window is OPEN only if a row of its item
# covers its name and its offset; any other fails. A row whose registers all pass fails too,
# and so does a row that does not parse.
set open_items {}
if {[info exists ::env(OPEN_ITEMS)] && $::env(OPEN_ITEMS) ne ""} {
  set rows [open $::env(OPEN_ITEMS)]
  foreach line [split [read $rows] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(port_registers_\S+)\s+(\S+)\s+([0-9]+(?:\.[0-9]+)?)\s+\S} $line -> item prefix limit]} {
      dict lappend open_items $item [list $prefix $limit]
    } else {
      puts "FAIL open_items: row not understood: $line"
      incr failures
    }
  }
  close $rows
}

# Whether an open item row covers a port register at an offset
proc covered {item name offset} {
  global open_items
  if {![dict exists $open_items $item]} {
    return 0
  }
  foreach row [dict get $open_items $item] {
    lassign $row prefix limit
    if {[string first $prefix $name] == 0 && abs($offset) <= $limit} {
      return 1
    }
  }
  return 0
}

foreach clock {core_clk fabric_clk} {
  set pins {}
  set macro_pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters} {
      lappend macro_pins $pin
    } elseif {![string match ICG* $master]} {
      lappend pins $pin
    }
  }
  foreach corner $corners {
    set times {}
    set port_times {}
    foreach pin $pins {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_times [list $time [get_full_name $pin]]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "INFO %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $clock $corner [llength $times] $low $high [mean $times] [expr {$high - $low}]]

    if {[llength $macro_pins]} {
      set macro_times [lmap pin $macro_pins { arrival $pin $clock $corner }]
      puts [format "INFO %s %s: %d SRAM clock pins at %.1f to %.1f ps, %+.1f ps from the register mean" \
        $clock $corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] \
        [tcl::mathfunc::max {*}$macro_times] [expr {[mean $macro_times] - [mean $times]}]]
    }

    set item port_registers_${clock}_$corner
    if {![llength $port_times]} {
      puts "FAIL $item: no port registers found"
      incr failures
      continue
    }
    # The port budgets count from the mean of every register of the clock, not of the port
    # registers alone, so a shift of all port registers together must show here too.
    set centre [mean $times]
    set port_mean [mean [lmap entry $port_times { lindex $entry 0 }]]
    set outside {}
    set listed {}
    set widest 0.0
    set spread 0.0
    foreach entry $port_times {
      lassign $entry time name
      set offset [expr {$time - $centre}]
      set widest [expr {max($widest, abs($offset))}]
      set spread [expr {max($spread, abs($time - $port_mean))}]
      if {abs($offset) > $port_window && [covered $item $name $offset]} {
        lappend listed [format "%s %+.1f ps" $name $offset]
      } elseif {abs($offset) > $port_window} {
        lappend outside [format "%s %+.1f ps" $name $offset]
      }
    }
    puts [format "INFO %s %s: port registers at a mean of %.1f ps, %+.1f ps from the register mean, %.1f ps about their own" \
      $clock $corner $port_mean [expr {$port_mean - $centre}] $spread]
    set detail [format "%d port registers about the register mean of %.1f ps, widest %.1f ps, window %.0f ps" \
      [llength $port_times] $centre $widest $port_window]
    if {[llength $outside]} {
      puts "FAIL $item: $detail; outside and not listed: [lrange $outside 0 4]"
      incr failures
    } elseif {[llength $listed]} {
      puts "OPEN $item: $detail; outside as listed in the open items: [lrange $listed 0 4]"
    } elseif {[dict exists $open_items $item]} {
      puts "FAIL $item: passes, so its row in the open items must go ($detail)"
      incr failures
    } else {
      puts "PASS $item: $detail"
    }
  }
}

if {$failures} {
  puts "check_clocks: FAIL ($failures)"
  exit 1
}
puts "check_clocks: PASS"
