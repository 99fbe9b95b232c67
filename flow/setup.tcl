# Libraries, design and constraints of rtm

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

# Timing views: cells at SS, and at FF too where the stage names the fast corner. The
# macros have only a typical view, which serves both corners with the SDC's derates.
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
set corner_tags {slow SS fast FF}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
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
