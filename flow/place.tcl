# Placement of rtm: scan swap, global placement, scan chains, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

source $flow_dir/scan_swap.tcl
source $flow_dir/port_gate_enable.tcl

# The placer judges routes with the routing stage's layers and adjustment. Over a macro only
# M6 runs east-west, and the spine's east end, between the link macros of slices 5 to 7 and
# the tracker's macro row, is where the horizontal demand overflows. The placer swells the
# cells where its route estimate overflows; routability lets it do so up to the density cap,
# which keeps the rest of the core from being packed to make that room. On the repaired
# tracker the placement came out the same without the option (run record "Layout of the NAK
# repair"), so the cap has not yet been reached; the link macros' pin channels in the
# floorplan are what cleared the router's knots.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_placement -timing_driven -routability_driven -routability_max_density $place_max_density \
  -density $place_density
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair aims at the 30 ps that every macro path must keep; the other paths get the
# same margin as a reserve for the clock tree and the routes.
repair_timing -setup -setup_margin 30
detailed_placement
check_placement

write_db $results/${design}_placed.odb
write_def $results/${design}_placed.def
write_verilog $results/${design}_placed.v

set stage place
source $flow_dir/report_timing.tcl
