# Clock trees of rtm, scan buffers, then setup and hold repair on the propagated clocks

# Hold is repaired at the fast corner from the clock tree on, so both corners are loaded.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

source $flow_dir/scan_buffers.tcl

# SRAM clock pins off the tree
# The tree builder gives the SRAMs a branch of their own, which clocked them about 47 ps
# ahead of the registers around them. Their clock pins are taken off here and hung on the
# register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend macro_pins $pin
  }
}

# Clock wires are routed on M5 and up, not at the platform's average layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The skew bound serves the port budgets, which count from the mean arrival at the
# port registers and allow them 30 ps about it.
# The tree aims at 75 ps of slew at the registers, not at the libraries' 37.5 ps. At the
# libraries' aim the gated design's tree took more cells and wire, and its layout did
# not route clean (run record "Whole sign-off of the gated design"). The sign-off holds
# clock edges to 60 ps at TT, so the ECO splits the few leaves whose routed wires give
# more.
set_max_transition 75 -clock_path [get_clocks core_clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# Leaf nets of the core tree: nets behind tree buffers that reach register clock pins
set leaves {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[[$term getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      lappend queue [[[$term getInst] findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    lappend leaves [$driver getInst]
  }
}

# SRAM clock pins onto the register tree
# Each SRAM gets a twin of the leaf buffer nearest to its clock pin, placed in the pin
# channel beside the pin, so it sees the arrival of the registers that launch its address
# and take its data. The twins are not fed from the net that feeds that leaf: an SRAM pin
# can lie 150 um from it, and with up to nine twins' wires on such nets the leaves beside
# them came late, the tracker's ack port registers among them, and the registers' skew at
# SS after this stage was 88.4 ps (run record "Port register window"). Each net that would
# feed twins gets instead a feeder, a copy of its driver beside it on the same input net,
# and the twins hang on the feeder's net, so the tree's own nets keep the load that the
# tree builder balanced (34.6 ps).
set offset [expr {round(1.5 * $dbu)}]
set index 0
set feeders [dict create]
foreach pin $macro_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set feed_name [$feed getName]
  if {![dict exists $feeders $feed_name]} {
    set driver [[$feed getFirstOutput] getInst]
    set number [dict size $feeders]
    set feeder [odb::dbInst_create $block [$driver getMaster] macro_clock_feeder_$number]
    set feeder_net [odb::dbNet_create $block macro_clock_feed_$number]
    $feeder_net setSigType CLOCK
    $feeder setLocation {*}[$driver getLocation]
    $feeder setPlacementStatus PLACED
    [$feeder findITerm A] connect [[$driver findITerm A] getNet]
    [$feeder findITerm Y] connect $feeder_net
    dict set feeders $feed_name $feeder_net
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  if {[[$pin getInst] getOrient] eq "R0"} {
    $buffer setLocation [expr {$pin_x - $offset}] $pin_y
  } else {
    $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [dict get $feeders $feed_name]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index
}
puts "SRAM clock pins: $index hung on leaf buffers of [llength $leaves], through [dict size $feeders] feeders"
set_dont_touch [get_cells {macro_clock_buffer_* macro_clock_feeder_*}]
detailed_placement

# Scan chains again, with the flops of each clock leaf together
set scan_order leaf
source $flow_dir/scan_stitch.tcl
detailed_placement

# The constraints propagate the clocks and refer the port delays to the mean arrival
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Hold is repaired with a margin here, while cells can still move, so that post-route
# repair has few buffers left to fit between routed wires.
estimate_parasitics -placement
reserve_macro_margin 1
repair_timing -setup
repair_timing -hold -hold_margin 5
reserve_macro_margin 0
detailed_placement
check_placement

write_db $results/${design}_cts.odb
write_def $results/${design}_cts.def

set stage cts
source $flow_dir/report_timing.tcl
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency >> $reports/cts_skew.rpt
