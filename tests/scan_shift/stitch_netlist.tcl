# Scan swap and stitch on the synthesised netlist, chains in name order

set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
file mkdir $results

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

source $flow_dir/scan_swap.tcl
set scan_order name
source $flow_dir/scan_stitch.tcl

write_verilog $results/$design.v
