# Cell and SRAM views for the hand-off sessions, at one corner

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Timing views of HANDOFF_CORNER (SS, TT or FF), the same files as the flow takes.
# The SRAMs have only a typical view, which serves every corner.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set tag $::env(HANDOFF_CORNER)
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}
