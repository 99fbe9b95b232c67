# Macro placement from the data flow
#
# Each bank slice owns a vertical strip, slice 0 on the west. Its four data macros
# stand in two tiers, north and south, two to a tier, and each pair faces one pin
# channel: the fakeram pins are on the left edge (M4), so the west macro of a pair is
# mirrored (MY) and the east one is not (R0). The link macro of a slice stands in the
# spine at the west edge of its strip, link_gap under the north tier, so that the wires
# out of the channel mouths have a lane past it. The tracker, wheel and
# membership macros stand in a row at the east end of the spine, over the south tier.
# The pin channels are kept for wires, so the collars and slice registers stand at
# their mouths in the spine.

# Macros by role
set data_macros {}
set link_macros {}
set table_macros {}
set slice_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_slice\[(\d+)\]\.u_slice\.g_data\[(\d+)\]\.u_data\.u_macro$} $name -> slice word]} {
    lappend data_macros [list $slice $word $inst]
    set slice_count [expr {max($slice_count, $slice + 1)}]
  } elseif {[regexp {^g_slice\[(\d+)\]\.u_slice\.u_link\.u_macro$} $name -> slice]} {
    lappend link_macros [list $slice $inst]
  } elseif {[regexp {^u_tracker\.u_write_table\.u_macro$} $name]} {
    lappend table_macros [list 0 $inst]
  } elseif {[regexp {^u_tracker\.g_replica\[(\d)\]\.u_replica_table\.u_macro$} $name -> replica]} {
    lappend table_macros [list [expr {1 + $replica}] $inst]
  } elseif {[regexp {^u_wheel\.u_slot_table\.u_macro$} $name]} {
    lappend table_macros [list 5 $inst]
  } elseif {[regexp {^u_membership\.u_node_table\.u_macro$} $name]} {
    lappend table_macros [list 6 $inst]
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[llength $data_macros] != 4 * $slice_count || [llength $link_macros] != $slice_count \
      || [llength $table_macros] != 7} {
  error "expected 4 data and 1 link macro per slice and 7 table macros, found\
    [llength $data_macros], [llength $link_macros] and [llength $table_macros]"
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Bank slice strips
set data_size [macro_size [lindex $data_macros 0 2]]
set data_width [lindex $data_size 0]
set data_height [lindex $data_size 1]
# Strips are whole sites wide, so that back-to-back macros of neighbouring strips meet
# exactly and never overlap by a rounding.
set strip_width [expr {$site_width * floor(($core_width - $west_channel - $east_channel) / $slice_count / $site_width)}]
set south_top [expr {$core_ly + $data_height}]
set north_bottom [expr {$core_uy - $data_height}]
foreach entry $data_macros {
  lassign $entry slice word inst
  set strip_x [expr {$core_lx + $west_channel + $slice * $strip_width}]
  # Words 0 and 1 go north, 2 and 3 south; even words on the west of the channel.
  set y [expr {$word < 2 ? $north_bottom : $core_ly}]
  if {$word % 2 == 0} {
    place $inst $strip_x $y MY
  } else {
    place $inst [expr {$strip_x + $strip_width - $data_width}] $y R0
  }
}
puts [format "Strips of %.2f um, pin channels of %.2f um" $strip_width [expr {$strip_width - 2 * $data_width}]]

foreach entry $link_macros {
  lassign $entry slice inst
  set height [lindex [macro_size $inst] 1]
  set strip_x [expr {$core_lx + $west_channel + $slice * $strip_width}]
  place $inst $strip_x [expr {$north_bottom - $link_gap - $height}] MY
}

# The link macros' pins face east into the spine, from the macro's south-east corner
# upwards, where the east-west wires that pass over or round the macro meet them. Logic
# placed against that edge left the router no room there (the knots over the link macro
# of slice 5, at the east end of the spine). A channel along the pin edge, and round the
# south-east corner, is kept free of logic by the global placer; repair and hold buffers
# of the macro's pins may still stand in it.
foreach entry $link_macros {
  lassign $entry slice inst
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMax] [expr {[$box yMin] - round($link_corner * $dbu)}] \
    [expr {[$box xMax] + round($link_channel * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# Tables at the east end of the spine
# West to east: write table, replica tables 0 to 3, wheel, membership, in pairs that
# face a channel; membership faces the east channel.
set table_macros [lsort -integer -index 0 $table_macros]
set table_y [expr {$south_top + $tracker_gap}]
set x [expr {$core_ux - $east_channel}]
set channels {}
for {set index 6} {$index >= 0} {incr index -1} {
  set inst [lindex $table_macros $index 1]
  set width [lindex [macro_size $inst] 0]
  if {$index % 2 == 0} {
    set x [expr {$x - $tracker_channel - $width}]
    place $inst $x $table_y MY
    lappend channels [expr {$x + $width}]
  } else {
    set x [expr {$x - $width}]
    place $inst $x $table_y R0
  }
}
set table_height [lindex [macro_size [lindex $table_macros 0 1]] 1]
set table_top [expr {$table_y + $table_height}]

# The channels between table pairs are kept for the pin wires.
foreach channel_x $channels {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x * $dbu)}] [expr {round($table_y * $dbu)}] \
    [expr {round(($channel_x + $tracker_channel) * $dbu)}] [expr {round($table_top * $dbu)}]]
  $blockage setSoft
}

# The pin channels of the tiers are kept for wires: filled with logic, they carry its
# east-west wires over the tiers, where only M6 runs that way.
foreach entry $data_macros {
  lassign $entry slice word inst
  if {$word % 2 != 0} {
    continue
  }
  set box [$inst getBBox]
  set channel_east [expr {[$box xMax] + round(($strip_width - 2 * $data_width) * $dbu)}]
  set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] $channel_east [$box yMax]]
  $blockage setSoft
}
