# LEF abstract and scan chain order of the final rtm layout

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_db $::env(DB_IN)
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set block [ord::get_db_block]
set die [$block getDieArea]

# M7 bands
# The floorplan keeps the top-level bands free with obstructions of its own on M7. The
# abstract would hand these on as obstructions and shut the top level out of the tracks
# it was given, so they are dropped from this session's copy first. Nothing is saved.
set m7 [[ord::get_db_tech] findLayer M7]
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr bands
  }
}
if {$bands == 0} {
  error "no M7 band obstructions in $::env(DB_IN)"
}
puts "M7 bands left open in the abstract: $bands"

write_abstract_lef $views/$design.lef

# Scan chains, traced through the SI pins
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Port behind a net, back through buffers and inverters, and through clock gates
# where gates is 1; empty where logic drives the net
proc port_behind {net {gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$gates && [string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops and scan_out ports that a net reaches through buffers, inverters and the
# test_mode gates in front of scan_out, each as {kind object inverted}
proc scan_loads {net inverted} {
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list port [$port getName] $inverted]
    }
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set cell [$term getInst]
    set master [[$cell getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^SDF[HL]} $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $cell $inverted]
      }
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$cell findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(CK)?INV} $master]} {
      lappend found {*}[scan_loads [[$cell findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {[string match AND2* $master]} {
      set other [$cell findITerm [expr {$pin eq "A" ? "B" : "A"}]]
      if {[port_behind [$other getNet]] eq "test_mode"} {
        lappend found {*}[scan_loads [[$cell findITerm Y] getNet] $inverted]
      }
    }
  }
  return $found
}

# Each chain from its scan_in port to the port that its last flop reaches. A fork, a
# dead end, a flop in two chains, an enable from elsewhere than scan_en or a second
# clock in one chain stops the session, so no order is written for a broken layout.
set rows {}
set chains {}
set chained [dict create]
for {set chain 0} {[set scan_input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$scan_input getNet]
  set inverted 0
  set position 0
  set clock ""
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "chain $chain at position $position reaches [llength $loads] scan pins or ports"
    }
    lassign [lindex $loads 0] kind object inverted
    if {$kind eq "port"} {
      set scan_output $object
      break
    }
    set name [plain_name $object]
    if {[dict exists $chained $name]} {
      error "$name is in chain [dict get $chained $name] and in chain $chain"
    }
    dict set chained $name $chain
    set enable [port_behind [[$object findITerm SE] getNet]]
    if {$enable ne "scan_en"} {
      error "$name in chain $chain takes its scan enable from '$enable'"
    }
    set flop_clock [port_behind [[$object findITerm CLK] getNet] 1]
    if {$clock eq ""} {
      set clock $flop_clock
    } elseif {$flop_clock ne $clock} {
      error "$name in chain $chain runs on $flop_clock, the chain on $clock"
    }
    lappend rows "$chain $position $name $inverted"
    incr position
    set net [[$object findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  lappend rows "$chain $position $scan_output $inverted"
  lappend chains [list $chain "scan_in\[$chain\]" $scan_output $clock $position]
}
if {[llength $chains] == 0} {
  error "no scan_in ports"
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]} $master]} {
    incr scan_flops
    if {![dict exists $chained [plain_name $inst]]} {
      error "scan flop [plain_name $inst] is in no chain"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
  }
}

set order [open $views/${design}_scan_chains.txt w]
puts $order "# Scan chains of $design, traced from each scan_in port through the SI pins of the final layout"
puts $order "# chain, scan_in, scan_out, clock, flops"
foreach entry $chains {
  puts $order "# chain [join $entry { }]"
}
puts $order "# Flops in shift order: chain, position, instance, and whether the bit held there"
puts $order "# is the complement of the bit shifted in at scan_in. The last line of a chain gives"
puts $order "# the same for its scan_out port."
puts $order [join $rows \n]
close $order
puts "Scan chains: [llength $chains], scan flops $scan_flops, all chained; flops without scan $plain_flops"
foreach entry $chains {
  puts [format "  %2d %-12s %-13s %-10s %4d" {*}$entry]
}
