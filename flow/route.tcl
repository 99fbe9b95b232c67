# Routing of rtm: global route, repair on its parasitics, detailed route, fill

set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/parasitics.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Signals stay on M7 and below; the M7 bands are obstructions in the floorplan.
set_routing_layers -signal $signal_layers -clock $clock_layers
# A tenth of each layer is kept back; the platform's quarter leaves the east-west
# buses over the tiers with too few tracks. What overflow is left goes on to the
# detailed router, whose violation count decides. The congestion of every round is
# kept, because the first round's map shows where the demand lies.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt \
  -congestion_report_iter_step 1

estimate_parasitics -global_routing
reserve_macro_margin 1
repair_timing -setup
repair_timing -hold -hold_margin 5
reserve_macro_margin 0
detailed_placement
global_route -start_incremental
global_route -end_incremental

set route_layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]]
# A call stops with a few dozen violations over the macros once its count no longer
# falls; a second call goes on from its wires.
for {set call 1} {$call <= 2} {incr call} {
  detailed_route -output_drc $reports/route_drc.rpt {*}$route_layers
  set drc [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
  puts "Detailed route call $call: $violations violations"
  if {$violations == 0} {
    break
  }
}

# Fill of each flavour, since a gap takes the implant of its neighbours
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $results/${design}_routed.odb
write_def $results/${design}_routed.def

read_extracted_parasitics $results/${design}_routed.spef
set stage route
source $flow_dir/report_timing.tcl
