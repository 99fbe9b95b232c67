# Libraries, design and constraints of rtm at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Timing views: cells at SS, macros at their only (typical) view
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# Design: the netlist for the floorplan, else the previous stage's database
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $::env(DB_IN)
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Cells that repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
