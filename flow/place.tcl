# Placement of rtm: scan swap, global placement, scan chains, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

source $flow_dir/scan_swap.tcl

global_placement -timing_driven -density $place_density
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
