# Layout picture of a stage's DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# Cells, macros and the M7 bands, without the supply wires
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/names false} \
  $::env(IMAGE)

# Estimated routing congestion (RUDY) of the placement, for the run record
if {[info exists ::env(CONGESTION_IMAGE)]} {
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/names false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $::env(CONGESTION_IMAGE)
}
