# Port buffers and the scan enable tree of rtm, before the clock tree

# Port buffers
# Every port that switches gets a buffer of its own at the pin. Placement buffers most of
# them, but not the constant-held test pins or scan_out, whose test_mode gates sit away
# from the pins, and later repairs have taken some AHB input buffers out again.
set core [$block getCoreArea]
set margin [expr {round(1.0 * $dbu)}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk}} {
    continue
  }
  set terms [$net getITerms]
  if {![llength $terms]} {
    continue
  }
  set inst [[lindex $terms 0] getInst]
  if {[llength $terms] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    lappend port_buffers $inst
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -location $location -buffer_name port_buffer -net_name port_net
  lappend port_buffers [[lindex [$net getITerms] 0] getInst]
}

# Scan enable and test mode are held by case analysis in every mode, so timing repair
# passes their nets by and may take their buffers out. The case analysis is lifted for
# one repair of slew and load, with a fifth of each limit in hand for the routes, and the
# cells of both trees and every port buffer are then kept as they are.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Leaf nets of both trees by location, then the nets above them
source $flow_dir/scan_tree.tcl
set leaf_buffers [split_test_leaves]
puts "Scan enable and test mode leaves: $leaf_buffers buffers placed by location"
detailed_placement
repair_test_trees 20

set kept_cells [keep_test_trees 1]
foreach inst $port_buffers {
  $inst setDoNotTouch 1
  incr kept_cells
}
puts "Scan enable, test mode and port buffers: $kept_cells cells kept"
detailed_placement

read_sdc $::env(SDC_FILE)
