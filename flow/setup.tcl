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

# Macro paths
# Repairs keep less setup slack on most paths than the specification's margin on paths into
# and out of a macro. While a repair runs, the clock pins that capture those paths, the
# macros' own and those of the registers that the macros feed, carry that much more setup
# uncertainty. Hold repair then also leaves them the margin, because it breaks no setup check.
proc reserve_macro_margin {on} {
  global setup_uncertainty macro_margin
  set macros [get_cells -filter "ref_name =~ fakeram*" *]
  set pins [dict create]
  foreach pin [get_pins -of_objects $macros -filter "direction == input && is_clock"] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach end [get_fanout -from [get_pins -of_objects $macros -filter "direction == output"] -endpoints_only] {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {$on} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $macro_margin}] [dict values $pins]
    puts "Macro margin: [dict size $pins] capturing clock pins"
  } else {
    unset_clock_uncertainty -setup [dict values $pins]
  }
}
