# Scan enable and test mode trees: their nets, and leaves cut by location

# Nets of both trees, from the ports through buffers and inverters
proc test_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {scan_en test_mode} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      lappend nets $net
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $nets
}

# Keeps the cells of both trees from later repair, or frees them for one
proc keep_test_trees {keep} {
  set cells 0
  foreach net [test_tree_nets] {
    $net setDoNotTouch $keep
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      [$driver getInst] setDoNotTouch $keep
      incr cells
    }
  }
  return $cells
}

# A wide leaf slows its own edge by the resistance of its wire, which an estimate reads
# short of the routed wire: one 55 um leaf of lane 0's clock gates reached 354 ps after
# routing. A net of the trees is cut in halves across its longer side until each part
# spans at most 60 um and has at most 24 loads, and each part gets a buffer at its middle.
set leaf_span_um 60
set leaf_loads 24

proc split_loads {loads span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span && [llength $loads] <= $::leaf_loads} {
    return [list $loads]
  }
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  concat [split_loads [lrange $loads 0 [expr {$half - 1}]] $span] [split_loads [lrange $loads $half end] $span]
}

proc split_test_leaves {} {
  set dbu [[ord::get_db_block] getDefUnits]
  set span [expr {$::leaf_span_um * $dbu}]
  set buffers 0
  foreach net [test_tree_nets] {
    set loads {}
    set leaf 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set leaf 1
      }
      lassign [$inst getLocation] x y
      lappend loads [list $term $x $y]
    }
    if {!$leaf || [llength $loads] < 2} {
      continue
    }
    set parts [split_loads $loads $span]
    if {[llength $parts] < 2} {
      continue
    }
    foreach part $parts {
      set pins {}
      set x 0.0
      set y 0.0
      foreach load $part {
        lappend pins [sta::db_to_sta_pin [lindex $load 0]]
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      set location [list [expr {$x / [llength $part] / $dbu}] [expr {$y / [llength $part] / $dbu}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name scan_leaf -net_name scan_leaf_net
      incr buffers
    }
  }
  return $buffers
}

# Repairs slew and load on both trees alone. Every other signal net is held meanwhile, so
# that the margin buys slew in hand on the trees and changes nothing else.
proc repair_test_trees {margin} {
  set block [ord::get_db_block]
  set tree [dict create]
  foreach net [test_tree_nets] {
    dict set tree [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $tree [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $margin -cap_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# A tree driver far from its loads gets a strong cell. A wire that detours round the
# congestion at the spine's east end came out three times its estimate (62 um apart,
# 167 um routed), and a small buffer then gave its load 386 ps; the cell's strength does
# not depend on how the wire is routed.
set far_load_um 30

proc size_test_drivers {} {
  set block [ord::get_db_block]
  set far [expr {$::far_load_um * [$block getDefUnits]}]
  set sized 0
  foreach net [test_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set strong BUFx6f_ASAP7_75t_L
    } elseif {[string match INV* $master]} {
      set strong INVx6_ASAP7_75t_L
    } else {
      continue
    }
    if {$master eq $strong || [regexp {x(8|1[0-9]f?|24)_} $master]} {
      continue
    }
    lassign [$inst getLocation] driver_x driver_y
    set distance 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      lassign [[$term getInst] getLocation] x y
      set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$distance > $far} {
      replace_cell [sta::db_to_sta_inst $inst] $strong
      incr sized
    }
  }
  return $sized
}
