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
# at the fast corner for the gap between this extraction and sign-off's.
remove_fillers
global_route -start_incremental

# Scan enable and test mode trees
# They were sized at placement on estimated wires and kept since, and case analysis hides
# their edges from the repair. On the routed wires some leaf nets give SE pins too slow an
# edge, so the trees get one more repair of slew and load here, with the case analysis
# lifted, and are kept again.
proc test_tree {keep} {
  set block [ord::get_db_block]
  foreach port {scan_en test_mode} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      $net setDoNotTouch $keep
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch $keep
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  }
}
test_tree 0
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC_FILE)
test_tree 1

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -allow_congestion

set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
detailed_route -output_drc $reports/eco_drc.rpt {*}$route_layers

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

read_extracted_parasitics $results/${design}_final.spef
set stage eco
source $flow_dir/report_timing.tcl
