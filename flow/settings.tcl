# Settings of the rtm layout, by stage

# Floorplan
set core_utilisation 0.63
set aspect_ratio 1.2
set die_margin 1.08
set macro_halo 1.0
set west_channel 8.0
set east_channel 10.0
set link_gap 10.8
# Pin channel east of each link macro, and its reach below the macro's corner
set link_channel 4.0
set link_corner 2.0
set tracker_gap 8.1
set tracker_channel 5.0
set tap_distance 25

# Pins
set side_layers {M4 M6}
set edge_layers {M5}

# Top-level tracks on M7: bands of 51 tracks (3.264 um) every 150 tracks (9.6 um). With
# 38 bands across the die that is 1,938 of its 5,716 tracks, above a third; bands of 50
# tracks left the top six tracks short.
set band_width 3.264
set band_pitch 9.6

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
# A tenth of each layer is kept back in global routing
set route_adjustment 0.1

# Placement
set place_density 0.55
set place_max_density 0.7

# Repair
# The SDC's setup uncertainty, and the setup slack that every path into or out of a macro
# keeps by the specification
set setup_uncertainty 25
set macro_margin 30
