# Synthesis of rtm for the slow corner
#   gatesyn tools/synth.tcl
# Reads PLATFORM_DIR, DESIGN_TOP, RTL_FILES, SDC_FILE, SYNTH_DIR and SYNTH_THREADS from
# the environment.

set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries
# LVT first: it is the base flavour, and the first file sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out
# Every flop must be a DFFHQN, whose scan twin SDFH the scan swap puts in after the
# floorplan. The small xp cells crowd M1 and M2 pins.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Registers as written
# Registers stay by name and polarity, also constant and equal ones, so that the
# sign-off's RTL checks and the equivalence checker can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Flavour mix
# A leakier twin counts as larger by this share, which holds SLVT under its limit.
set_layout_estimate -figures [list leak_price 0.04]

read_rtl -top $env(DESIGN_TOP) -ignore_assertions $env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -effort medium -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/$env(DESIGN_TOP).v
write_register_record $out/registers.tsv

# Counts
set cells 0
set flops 0
set slvt 0
set clock_gates 0
set macro_count 0
set area 0.0
set unscannable {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[lsearch -exact $macros $master] >= 0} {
    incr macro_count
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match ICG* $master]} {
    incr clock_gates
  } elseif {[string match DFF* $master] || [string match SDF* $master]} {
    incr flops
    if {![string match DFFHQN* $master]} {
      lappend unscannable [get_full_name $cell]
    }
  }
}

set summary [open $out/counts.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macro_count"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
close $summary
puts "cells $cells, flops $flops, clock gates $clock_gates, macros $macro_count, SLVT [expr {100 * $slvt / max(1, $cells)}]%"

if {[llength $unscannable] > 0} {
  error "flops without a scan twin: [lrange $unscannable 0 9]"
}
