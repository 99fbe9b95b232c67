# Scan chains of rtm
#
# Expects block, design and results from the caller. Chains run by location after the
# first global placement, or by instance name on an unplaced netlist (scan_order name).
# Once the clock tree stands, they are stitched again with the flops of one clock leaf
# next to each other (scan_order leaf), because neighbours on different leaves see the
# skew between them and took most of the hold buffers.

set chain_limit 1000
set core_chains 31
set fabric_chain 31
if {![info exists scan_order]} {
  set scan_order location
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# Clock port behind a flop's clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[info exists ::scan_clock_roots($net)]} {
    return $::scan_clock_roots($net)
  }
  set start $net
  set root ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$cell findITerm CLK]
    if {[string match ICG* [[$cell getMaster] getName]] && $clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  set ::scan_clock_roots($start) $root
  return $root
}

# Flop count of a list of units
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}

# Cuts an ordered list of units into parts of nearly equal flop count
proc split_even {units parts} {
  set total [flop_count $units]
  set result {}
  set part {}
  set done 0
  set index 0
  foreach unit $units {
    lappend part $unit
    incr done [llength [lindex $unit 3]]
    if {$done >= ($index + 1) * $total / $parts && $index < $parts - 1} {
      lappend result $part
      set part {}
      incr index
    }
  }
  lappend result $part
  while {[llength $result] < $parts} {
    lappend result {}
  }
  return $result
}

# North along the west half of a band and back south along its east half, so that
# both ends of the chain lie near the scan ports on the south edge
proc serpentine {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set north [lsort -real -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set south {}
  foreach unit [lsort -real -decreasing -index 1 [lrange $units $half end]] {
    if {![lindex $unit 2]} {
      lset unit 3 [lreverse [lindex $unit 3]]
    }
    lappend south $unit
  }
  concat $north $south
}

# Flops of one clock leaf, south to north, in units of at most leaf_unit flops, so that
# a cut between chains falls near the even share and no chain passes the limit
set leaf_unit 16
proc leaf_units {entries} {
  set units {}
  set entries [lsort -real -index 2 [lsort -real -index 1 $entries]]
  for {set first 0} {$first < [llength $entries]} {incr first $::leaf_unit} {
    set part [lrange $entries $first [expr {$first + $::leaf_unit - 1}]]
    set x 0.0
    set y 0.0
    set flops {}
    foreach entry $part {
      lassign $entry flop flop_x flop_y
      set x [expr {$x + $flop_x}]
      set y [expr {$y + $flop_y}]
      lappend flops $flop
    }
    lappend units [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}] 0 $flops]
  }
  return $units
}

# Falling-edge flops shift last, so that no lockup latch is needed
proc edges_last {units} {
  set rising {}
  set falling {}
  foreach unit $units {
    if {[string match SDFL* [[[lindex $unit 3 0] getMaster] getName]]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  concat $rising $falling
}

# A synchroniser's first stage must never be the first or last flop of a chain, so
# a synchroniser at either end trades places with the nearest unit inside that is not
# one. Two synchronisers can lie side by side, as in the AHB slave.
proc guard_ends {units} {
  set last [expr {[llength $units] - 1}]
  if {$last < 2} {
    return $units
  }
  foreach {end step} [list 0 1 $last -1] {
    if {![lindex $units $end 2]} {
      continue
    }
    for {set inner [expr {$end + $step}]} {$inner >= 0 && $inner <= $last} {incr inner $step} {
      if {![lindex $units $inner 2]} {
        set moved [lindex $units $end]
        set units [lreplace $units $end $end [lindex $units $inner]]
        set units [lreplace $units $inner $inner $moved]
        break
      }
    }
  }
  return $units
}

# Removes buffers and ties left driving nothing
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$cell getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Scan flops by clock domain
# A unit is {x y synchroniser flops}. The stages of one synchroniser stay together in
# stage order, so the first stage's output feeds only the next stage.
array unset ::scan_clock_roots
array unset domain_units
set domain_units(core_clk) {}
set domain_units(fabric_clk) {}
set sync_stages [dict create]
set leaf_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF\[HL\]* $master]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {![info exists domain_units($domain)]} {
    error "scan flop [plain_name $inst] is clocked from '$domain', not from core_clk or fabric_clk"
  }
  set x 0
  set y 0
  if {$scan_order in {location leaf}} {
    if {![$inst isPlaced]} {
      error "scan flop [plain_name $inst] is not placed, so chains can't follow locations"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  set name [plain_name $inst]
  if {[regexp {^(.*sync[^.]*)\.stage\[(\d+)\](.*)$} $name -> prefix stage suffix]} {
    dict lappend sync_stages [list $domain "$prefix.stage\[*\]$suffix"] [list $stage $inst $x $y]
  } elseif {$scan_order eq "name"} {
    lappend domain_units($domain) [list $name 0 0 [list $inst]]
  } elseif {$scan_order eq "leaf"} {
    dict lappend leaf_flops [list $domain [[$inst findITerm CLK] getNet] [string match SDFL* $master]] \
      [list $inst $x $y]
  } else {
    lappend domain_units($domain) [list $x $y 0 [list $inst]]
  }
}
dict for {key entries} $leaf_flops {
  lappend domain_units([lindex $key 0]) {*}[leaf_units $entries]
}
set first_stages {}
dict for {key members} $sync_stages {
  set members [lsort -integer -index 0 $members]
  set flops {}
  foreach member $members {
    lappend flops [lindex $member 1]
  }
  lassign [lindex $members 0] stage first_flop x y
  lappend first_stages $first_flop
  set domain [lindex $key 0]
  if {$scan_order eq "name"} {
    lappend domain_units($domain) [list [plain_name $first_flop] 0 1 $flops]
  } else {
    lappend domain_units($domain) [list $x $y 1 $flops]
  }
}
puts "Scan flops: [flop_count $domain_units(core_clk)] on core_clk, [flop_count $domain_units(fabric_clk)] on fabric_clk, [llength $first_stages] synchronisers"

# Order: bands of equal flop count west to east, or name order
if {$scan_order eq "name"} {
  set core_order [split_even [lsort -dictionary -index 0 $domain_units(core_clk)] $core_chains]
  set fabric_order [lsort -dictionary -index 0 $domain_units(fabric_clk)]
} else {
  set core_order {}
  foreach band [split_even [lsort -real -index 0 $domain_units(core_clk)] $core_chains] {
    lappend core_order [serpentine $band]
  }
  set fabric_order [serpentine $domain_units(fabric_clk)]
}

# Scan ports of the core chains west to east where the pins are placed, else by index
set port_places {}
for {set index 0} {$index < $core_chains + 1} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "port $port is missing"
    }
  }
  if {$index == $fabric_chain} {
    continue
  }
  set scan_input [$block findBTerm "scan_in\[$index\]"]
  set x $index
  if {[llength [$scan_input getBPins]] > 0} {
    set x [[$scan_input getBBox] xMin]
  }
  lappend port_places [list $index $x]
}
set chain_units [dict create $fabric_chain [guard_ends [edges_last $fabric_order]]]
foreach place [lsort -real -index 1 $port_places] band $core_order {
  dict set chain_units [lindex $place 0] [guard_ends [edges_last $band]]
}

# Stitching
# SDFH has only QN, so every flop inverts. The chain file gives, at each position,
# whether the bit held there is the complement of the bit shifted in at scan_in; the
# last line of a chain gives the same for its scan_out port.
set test_mode [[$block findBTerm test_mode] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set old_scan_nets {}
set chain_file [open $results/$design.scan_chains w]
puts $chain_file "# chain position instance inverting"
set lengths {}
foreach chain [lsort -integer [dict keys $chain_units]] {
  set flops {}
  foreach unit [dict get $chain_units $chain] {
    lappend flops {*}[lindex $unit 3]
  }
  # An over-long chain is still stitched, so that placement goes on, and the scan
  # check fails on it.
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flops"
  }
  if {[llength $flops] > $chain_limit} {
    puts "Warning: scan chain $chain has [llength $flops] flops, over the limit of $chain_limit"
  }
  foreach end [list [lindex $flops 0] [lindex $flops end]] {
    if {$end in $first_stages} {
      error "scan chain $chain ends on the synchroniser stage [plain_name $end]"
    }
  }

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $previous
  }
  # A chain stitched again starts behind the port's own buffer.
  while {[llength [$previous getITerms]] == 1} {
    set term [lindex [$previous getITerms] 0]
    set load [$term getInst]
    if {[$term isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
      break
    }
    set previous [[$load findITerm Y] getNet]
  }
  set position 0
  foreach flop $flops {
    set scan_pin [$flop findITerm SI]
    set old_net [$scan_pin getNet]
    if {$old_net ne "NULL" && $old_net ne $previous} {
      lappend old_scan_nets [$old_net getName]
    }
    $scan_pin disconnect
    $scan_pin connect $previous
    set enable_pin [$flop findITerm SE]
    if {[$enable_pin getNet] eq "NULL"} {
      $enable_pin connect $scan_enable
    }
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    puts $chain_file "$chain $position [plain_name $flop] [expr {$position % 2}]"
    incr position
  }

  # Stitched again, the chain keeps its output gate.
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate ne "NULL"} {
    set gate_input [$gate findITerm A]
    lappend old_scan_nets [[$gate_input getNet] getName]
    $gate_input disconnect
    $gate_input connect $previous
    set box [[lindex $flops end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    puts $chain_file "$chain $position [[$block findBTerm "scan_out\[$chain\]"] getName] [expr {$position % 2}]"
    lappend lengths $position
    continue
  }

  # The port's tie and buffer go once nothing else reads them.
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_output getNet]
  if {$tied ne "NULL"} {
    $scan_output disconnect
    remove_unloaded $tied
  }
  set port_net [$block findNet "scan_out\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  }
  $scan_output connect $port_net
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $port_net
  if {$scan_order eq "location"} {
    set box [[lindex $flops end] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
  }
  puts $chain_file "$chain $position [$scan_output getName] [expr {$position % 2}]"
  lappend lengths $position
}
close $chain_file

# Buffers that served only the old order
foreach name [lsort -unique $old_scan_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
global_connect

puts "Scan chains (chain: flops):"
foreach chain [lsort -integer [dict keys $chain_units]] length $lengths {
  puts [format "  %2d: %4d" $chain $length]
}
puts "Scan chain lengths: core [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]], fabric [lindex $lengths end], limit $chain_limit"
