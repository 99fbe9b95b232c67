# Timing repair of the routed rtm on extracted parasitics, and the routes it touches

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.1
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
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    # A pin over the limit itself, not just over the part in hand, gets two sizes.
    if {$pin ne ""} {
      set steps [expr {$slew > $slew_limit ? 2 : 1}]
      set driver [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $steps} {
        dict set drivers $driver $steps
      }
    }
  }
  close $near

  set resized 0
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
    }
  }
  puts "Round $round: drivers of nets near the slew limit: [dict size $drivers], made stronger: $resized"
  incr stronger $resized
  if {$resized == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental -allow_congestion
keep_test_trees 1
if {$stronger > 0} {
  detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers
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
