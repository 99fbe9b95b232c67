# Timing repair of the routed rtm on extracted parasitics, and the routes it touches

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_extracted_parasitics $results/${design}_routed.spef

# Repair within an incremental routing session, so that only the nets it touches are
# routed again. The fill goes first, to leave room for new buffers. Hold keeps a margin
# at the fast corner, because new wires are timed on estimates until they are routed.
remove_fillers
global_route -start_incremental

# Scan enable and test mode trees
# They were built before the clock tree on estimated wires and kept since, and case
# analysis hides their edges from the repair. On the routed wires some nets give their
# pins too slow an edge, mostly where a wire detours round the congestion at the spine's
# east end, so the trees get one more repair of slew and load here, with the case analysis
# lifted, and are kept again. Their new wires are routed only after this repair, so it
# keeps 15% of the slew limit in hand.
source $flow_dir/scan_tree.tcl
keep_test_trees 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_test_trees 15
puts "Scan enable and test mode leaves: [split_test_leaves] buffers placed by location"
puts "Scan enable and test mode drivers far from their loads: [size_test_drivers] made strong"
repair_test_trees 15
read_sdc $::env(SDC_FILE)
keep_test_trees 1

repair_design
reserve_macro_margin 1
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
reserve_macro_margin 0
detailed_placement
global_route -end_incremental -allow_congestion

set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers

# Last slew misses
# The repair above timed its new wires on estimates, and a wire that detours round the
# congestion at the spine's east end comes out far longer than its estimate. The routed
# design is extracted once more and read as sign-off reads it, with the case analysis of
# the test trees lifted, and the driver of every net with a pin over slew_in_hand of the
# limit is made one size stronger. Only the nets that this touches are routed again.
proc stronger_cell {master} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(f?)_(ASAP7_75t_[A-Z]+)$} $master -> family size fast flavour]
      || [regexp {^(ICG|DFF|DHL|DLL|SDFL|TAP|FILL|DECAP)} $family]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach cell [get_lib_cells -quiet */${family}x*_$flavour] {
    set name [get_name $cell]
    if {[regexp "^${family}x(\\d+)f?_$flavour\$" $name -> other] && $other > $size && $other < $best_size} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

set slew_limit 320
set slew_in_hand 0.9
set dbu [$block getDefUnits]
read_extracted_parasitics $results/${design}_eco_round.spef
# A driver made stronger can still leave a long wire's far end over the limit, because
# the wire's own resistance sets much of that slew, and a larger cell loads its own input
# net more. The check runs again on the same extraction after each round of sizing, for
# up to six rounds, until no pin is left over the part in hand or no driver can grow.
keep_test_trees 0
global_route -start_incremental
set stronger 0
for {set round 1} {$round <= 6} {incr round} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_max_transition [expr {$slew_in_hand * $slew_limit}] [current_design]
  report_check_types -max_slew -violators > $reports/eco_near_slew_$round.rpt
  if {$round == 1} {
    file copy -force $reports/eco_near_slew_$round.rpt $reports/eco_near_slew.rpt
  }
  # A design limit above every cell's own gives the Liberty limits back.
  set_max_transition 1000 [current_design]
  read_sdc $::env(SDC_FILE)

  set drivers [dict create]
  set loads [dict create]
  set near [open $reports/eco_near_slew_$round.rpt]
  foreach line [split [read $near] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set load $pin
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    } else {
      set load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    # A pin over the limit itself, not just over the part in hand, gets two sizes.
    if {$pin ne ""} {
      set steps [expr {$slew > $slew_limit ? 2 : 1}]
      set driver [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $steps} {
        dict set drivers $driver $steps
      }
      dict lappend loads $driver {*}$load
    }
  }
  close $near

  set resized 0
  set strongest [dict create]
  dict for {name steps} $drivers {
    set cell [get_cells $name]
    set db_inst [sta::sta_to_db_inst $cell]
    set master [get_property $cell ref_name]
    set better $master
    for {set step 0} {$step < $steps} {incr step} {
      set next [stronger_cell $better]
      if {$next ne ""} {
        set better $next
      }
    }
    if {$better ne $master && ![$db_inst isDoNotTouch]} {
      replace_cell $cell $better
      incr resized
    } else {
      dict set strongest $name [lsort -unique [dict get $loads $name]]
    }
  }
  puts "Round $round: drivers of nets near the slew limit: [dict size $drivers], made stronger: $resized"
  incr stronger $resized
  if {$resized == 0} {
    break
  }
}

# Drivers at their largest size
# Where the strongest cell still leaves pins over the part in hand, the wire is too long
# for any driver. Such wires detour far round the congestion, one of them 322 um between
# cells 65 um apart, so a buffer is put half way along the routed wire, where the route
# found room, and takes over those pins.
proc route_middle {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set segments {}
  set total 0
  set last ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        lappend segments [list $last $point $length]
        incr total $length
      }
      set last $point
    }
  }
  set walked 0
  foreach segment $segments {
    lassign $segment from to length
    if {$walked + $length >= $total / 2} {
      set share [expr {$length > 0 ? double($total / 2 - $walked) / $length : 0}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    incr walked $length
  }
  return ""
}

set relayed 0
dict for {name pins} $strongest {
  set driver [sta::sta_to_db_inst [get_cells $name]]
  if {[$driver isDoNotTouch]} {
    puts "Slew over the part in hand behind $name, which may not be touched"
    continue
  }
  set middle ""
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [[$term getNet] getWire] ne "NULL"} {
      set middle [route_middle [$term getNet]]
    }
  }
  if {$middle eq ""} {
    puts "Slew over the part in hand behind $name, whose net has no routed wire"
    continue
  }
  set location [list [expr {[lindex $middle 0] / $dbu}] [expr {[lindex $middle 1] / $dbu}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name slew_relay -net_name slew_relay_net
  incr relayed
}
puts "Drivers at their largest size with pins over the part in hand: $relayed given a relay buffer"

# Slow clock edges
# The tree was built on estimated wires, and a leaf net whose routed wire runs long gives
# its far registers a slower clock edge than sign-off allows (60 ps at TT, which is about
# 69 ps at SS on this tree). Each leaf net with a register over clock_edge_limit at SS is
# split in two across its longer side, and a twin of its buffer, fed from the same net so
# that both halves keep the arrival, drives the half away from the buffer. Where the
# registers lie in two groups, as the read registers either side of a slice's macros do,
# the cut goes through the widest gap between them.
set clock_edge_limit 62
set_max_transition $clock_edge_limit -clock_path [get_clocks core_clk]
report_check_types -max_slew -violators > $reports/eco_clock_edges.rpt
set_max_transition 1000 -clock_path [get_clocks core_clk]
set slow_leaves [dict create]
set edges [open $reports/eco_clock_edges.rpt]
foreach line [split [read $edges] \n] {
  if {![regexp {^(\S+)/CLK\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Slow clock edge at $name, which is not found by that name"
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict set slow_leaves [$net getName] $net
}
close $edges

set split 0
dict for {name net} $slow_leaves {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    puts "Slow clock edges on $name, which no buffer drives: left as it is"
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && ![[$term getInst] isDoNotTouch]} {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list $term $x $y]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set widest [expr {2 * $dbu}]
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index $axis] - [lindex $loads $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set half $index
    }
  }
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  set driver_position [lindex [$driver getLocation] [expr {$axis - 1}]]
  set low_middle [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2}]
  set high_middle [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2}]
  set far [expr {abs($low_middle - $driver_position) > abs($high_middle - $driver_position) ? $low : $high}]

  set twin [odb::dbInst_create $block [$driver getMaster] clock_split_buffer_$split]
  set twin_net [odb::dbNet_create $block clock_split_$split]
  $twin_net setSigType CLOCK
  set x 0
  set y 0
  foreach load $far {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  puts "Slow clock edges on $name: [llength $far] of [llength $loads] registers moved to clock_split_buffer_$split"
  incr split
}

detailed_placement
global_route -end_incremental -allow_congestion
keep_test_trees 1
# As in the routing stage, a second call goes on from the first one's wires where a few
# violations are left.
if {$stronger > 0 || $relayed > 0 || $split > 0} {
  for {set call 1} {$call <= 2} {incr call} {
    detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers
    set drc [open $reports/eco_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
    puts "ECO detailed route call $call: $violations violations"
    if {$violations == 0} {
      break
    }
  }
}

set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $results/${design}_final.odb
write_def $results/${design}_final.def
write_verilog $results/${design}_final.v

# The port delays count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. They are read again on the final wires, so that this
# report and a session that reads the final netlist and SPEF pick the same register.
read_extracted_parasitics $results/${design}_final.spef
read_sdc $::env(SDC_FILE)
set stage eco
source $flow_dir/report_timing.tcl
