# Floorplan of rtm: outline, macros, top-level bands, pins, taps and power grid

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area of this netlist, for the log
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was frozen at RTL freeze, from the 17,387 um2 of cells that the frozen RTL
# synthesised to, 63% starting utilisation and 1.2:1 (specification, section Outline).
# Later RTL changes keep it, so it is given here rather than derived from this netlist.
set row_height 0.27
set site_width 0.054
set core_width 363.636
set core_height 302.67
set die_height [expr {$core_height + 2 * $die_margin}]
set die_width [expr {$core_width + 2 * $die_margin}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$die_margin + $core_width}]
set core_uy [expr {$die_margin + $core_height}]

source $flow_dir/macro_placement.tcl

# Top-level bands on M7
# Band edges lie halfway between M7 tracks (0.016 + k * 0.064), so each band
# covers 51 whole tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set band_count [expr {int(($die_width - $band_width) / $band_pitch) + 1}]
set band_start [expr {($die_width - ($band_count - 1) * $band_pitch - $band_width) / 2}]
set band_start [expr {0.016 - 0.032 + 0.064 * round($band_start / 0.064)}]
set band_edges {}
for {set band 0} {$band < $band_count} {incr band} {
  set x [expr {$band_start + $band * $band_pitch}]
  odb::dbObstruction_create $block $m7 \
    [expr {round($x * $dbu)}] 0 [expr {round(($x + $band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  lappend band_edges $x
}
puts "M7 bands: $band_count of $band_width um from x = [format %.3f $band_start] every $band_pitch um"

# Pins
# West: intake and completion. East: acks and egress. North: AHB-Lite and its clock,
# at the west end over the AHB slave. South: scan, BIST, core clock and reset.
set west_ports {desc_* pay_* cpl_*}
set east_ports {ack0_* ack1_* egr0_* egr1_*}
set north_ports {ahb_* fabric_clk}
set south_ports {scan_* test_mode bist_* core_rst_n}

set spine_low [expr {$south_top + $macro_halo}]
set spine_high [expr {$north_bottom - $macro_halo}]
set_io_pin_constraint -region left:$spine_low-$spine_high -pin_names [get_ports $west_ports]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports $east_ports]
set_io_pin_constraint -region top:0-[expr {$die_width / 4}] -pin_names [get_ports $north_ports]
set_io_pin_constraint -region bottom:[expr {$die_width / 4}]-[expr {3 * $die_width / 4}] -pin_names [get_ports $south_ports]
set scan_pairs {}
for {set index 0} {$index < 32} {incr index} {
  lappend scan_pairs "scan_in\[$index\]" "scan_out\[$index\]"
}
set_io_pin_constraint -group -order -pin_names [get_ports $scan_pairs]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_pins -hor_layers $side_layers -ver_layers $edge_layers

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $results/${design}_floorplan.odb
write_def $results/${design}_floorplan.def
report_design_area
