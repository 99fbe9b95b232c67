Flow changes tried for the layout of the NAK repair (run record "Layout of the NAK repair").
They apply with 'git apply' to flow/ at commit e3beb92 and are not part of the build or CI:
the ECO's copy of the port gates' enable gate, four router calls in routing and the ECO, and a
setup repair on the ECO's routed extraction with no margin, which no run completed.

diff --git a/flow/eco.tcl b/flow/eco.tcl
index 78104ed..ab5342a 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -33,6 +33,143 @@ repair_test_trees 15
 read_sdc $::env(SDC_FILE)
 keep_test_trees 1
 
+# Port gate enables
+# Every port gate of an egress lane takes port_load as its enable, which needs egr_ready, an
+# input that arrives 380 ps after the mean clock arrival. The gates sit early in the tree,
+# about 170 ps before their registers, since each clocks 64 or more port registers spread
+# along the east edge. The placer puts the gate that forms port_load among the lane's entry
+# logic, which can lie far west of both the pin and the port gates, and the enable then runs
+# out and back. Here a copy of that gate is placed among the port gates, takes egr_ready
+# from the pin's buffer, and drives the enables of all nine gates of the lane; the original
+# keeps its other loads. The repair below buffers the new net, and make equiv proves the
+# result against the RTL.
+proc signal_driver {net} {
+  foreach term [$net getITerms] {
+    if {[$term isOutputSignal]} {
+      return $term
+    }
+  }
+  return ""
+}
+
+proc signal_input {inst} {
+  foreach term [$inst getITerms] {
+    if {[$term isInputSignal]} {
+      return $term
+    }
+  }
+  return ""
+}
+
+proc repeater {inst} {
+  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
+}
+
+# The nets from a pin's net back through repeaters, each with its parity against the first
+proc repeater_chain {net} {
+  set chain [list [list $net 0]]
+  set parity 0
+  while {[set driver [signal_driver $net]] ne "" && [repeater [$driver getInst]]} {
+    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
+      set parity [expr {!$parity}]
+    }
+    set net [[signal_input [$driver getInst]] getNet]
+    lappend chain [list $net $parity]
+  }
+  return $chain
+}
+
+proc copy_port_load {lane} {
+  set block [ord::get_db_block]
+  set port [$block findBTerm egr${lane}_ready]
+  set names [list "g_egress\[$lane\].u_egress.u_header_gate.u_icg"]
+  for {set part 0} {$part < 8} {incr part} {
+    lappend names "g_egress\[$lane\].u_egress.g_port_lane\[$part\].u_port_gate.u_icg"
+  }
+  set gates {}
+  foreach name $names {
+    if {[set inst [$block findInst $name]] ne "NULL"} {
+      lappend gates $inst
+    }
+  }
+  if {$port eq "NULL" || [llength $gates] != 9} {
+    error "port gate enables of lane $lane: [llength $gates] gates found, 9 expected"
+  }
+  # Gates fed from one gate through repeaters, by that gate
+  set groups [dict create]
+  foreach gate $gates {
+    set chain [repeater_chain [[$gate findITerm ENA] getNet]]
+    lassign [lindex $chain end] net parity
+    set driver [signal_driver $net]
+    if {$parity != 0 || $driver eq ""} {
+      continue
+    }
+    dict lappend groups [[$driver getInst] getName] $gate
+  }
+  # Every gate's enable is port_load, so the copy of the largest group's gate that takes
+  # egr_ready drives them all
+  set best ""
+  dict for {name members} $groups {
+    set root [$block findInst $name]
+    set inputs {}
+    set reaches 0
+    foreach term [$root getITerms] {
+      if {![$term isInputSignal]} {
+        continue
+      }
+      # The input that egr_ready reaches through repeaters takes the net nearest the pin
+      # with the same sense, the others the original's nets
+      set net [$term getNet]
+      set chain [repeater_chain $net]
+      if {[lsearch -exact [lmap link $chain { lindex $link 0 }] [$port getNet]] >= 0} {
+        foreach link $chain {
+          lassign $link chain_net parity
+          if {$parity == 0 && [signal_driver $chain_net] ne ""} {
+            set net $chain_net
+            set reaches 1
+          }
+        }
+      }
+      lappend inputs [[$term getMTerm] getName] $net
+    }
+    if {$reaches && ($best eq "" || [llength $members] > [llength [lindex $best 2]])} {
+      set best [list $root $inputs $members]
+    }
+  }
+  if {$best eq ""} {
+    puts "Port gate enables of lane $lane: no gate forms them from egr_ready through repeaters, left as they are"
+    return
+  }
+  lassign $best root inputs members
+  set copy [odb::dbInst_create $block [$root getMaster] port_load_copy_$lane]
+  foreach {pin net} $inputs {
+    [$copy findITerm $pin] connect $net
+  }
+  set enable [odb::dbNet_create $block port_gate_enable_$lane]
+  foreach term [$copy getITerms] {
+    if {[$term isOutputSignal]} {
+      $term connect $enable
+    }
+  }
+  set x 0
+  set y 0
+  foreach gate $gates {
+    set term [$gate findITerm ENA]
+    $term disconnect
+    $term connect $enable
+    set origin [$gate getLocation]
+    set x [expr {$x + [lindex $origin 0] / double([llength $gates])}]
+    set y [expr {$y + [lindex $origin 1] / double([llength $gates])}]
+  }
+  $copy setLocation [expr {round($x)}] [expr {round($y)}]
+  $copy setPlacementStatus PLACED
+  puts "Port gate enables of lane $lane: [$root getName] copied to [$copy getName] for all [llength $gates] gates"
+}
+
+foreach lane {0 1} {
+  copy_port_load $lane
+}
+
 repair_design
 reserve_macro_margin 1
 repair_timing -setup -setup_margin 10
@@ -146,6 +283,16 @@ for {set round 1} {$round <= 6} {incr round} {
   }
 }
 
+# Setup on the routed wires
+# The first repair timed the wires it added on estimates, and the enable of a port gate or
+# an output can come out short once they are routed. With the routed extraction read, the
+# repair runs once more on the paths that miss, and no further, since each cell it adds
+# is routed again where the wires are already crowded.
+reserve_macro_margin 1
+repair_timing -setup -setup_margin 0
+repair_timing -hold -hold_margin 5
+reserve_macro_margin 0
+
 # Drivers at their largest size
 # Where the strongest cell still leaves pins over the part in hand, the wire is too long
 # for any driver. Such wires detour far round the congestion, one of them 322 um between
@@ -295,10 +442,10 @@ dict for {name net} $slow_leaves {
 detailed_placement
 global_route -end_incremental -allow_congestion
 keep_test_trees 1
-# As in the routing stage, a second call goes on from the first one's wires where a few
-# violations are left.
+# As in the routing stage, further calls go on from the last one's wires where a few
+# violations are left, up to four in all.
 if {$stronger > 0 || $relayed > 0 || $split > 0} {
-  for {set call 1} {$call <= 2} {incr call} {
+  for {set call 1} {$call <= 4} {incr call} {
     detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers
     set drc [open $reports/eco_drc.rpt]
     set violations [regexp -all {violation type} [read $drc]]
diff --git a/flow/route.tcl b/flow/route.tcl
index 16d338a..bec6b39 100644
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -29,8 +29,8 @@ global_route -end_incremental
 set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
   -top_routing_layer [lindex [split $signal_layers -] 1]]
 # A call stops with a few dozen violations over the macros once its count no longer
-# falls; a second call goes on from its wires.
-for {set call 1} {$call <= 2} {incr call} {
+# falls; further calls go on from its wires, up to four in all, while the count falls.
+for {set call 1} {$call <= 4} {incr call} {
   detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers
   set drc [open $reports/route_drc.rpt]
   set violations [regexp -all {violation type} [read $drc]]
