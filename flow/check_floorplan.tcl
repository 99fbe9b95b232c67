# Holds a placed rtm layout and the flow's settings to the floorplan and scan targets
#   openroad -exit flow/check_floorplan.tcl, with DEF_IN, SYNTH_COUNTS, PENDING and PLATFORM_DIR set, CASE_TCL optional
# Prints PASS, OPEN or FAIL for each target and exits with 1 if any fails.

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} {
  source $::env(CASE_TCL)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set failures 0

# Open items: a miss listed in signoff/pending as check_floorplan.ITEM is reported as
# OPEN and does not fail the check; a listed item that passes does.
set pending {}
if {[file exists $::env(PENDING)]} {
  set rows [open $::env(PENDING)]
  foreach line [split [read $rows] \n] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> item]} {
      dict set pending $item 1
    }
  }
  close $rows
}

proc judge {item ok detail} {
  global failures pending
  if {$ok && [dict exists $pending $item]} {
    puts "FAIL $item: passes, so its row in the pending list must go ($detail)"
    incr failures
  } elseif {$ok} {
    puts "PASS $item: $detail"
  } elseif {[dict exists $pending $item]} {
    puts "OPEN $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Targets of the specification
set target_utilisation 0.63
set target_aspect 1.2
set target_band_share [expr {1.0 / 3}]
set top_signal_layer 7
set supply_layers {M8 M9}
set scan_chains 32
set scan_chain_limit 1000
set slvt_limit_pct 35.0

# Flow settings
judge settings_utilisation [expr {abs($core_utilisation - $target_utilisation) < 1e-6}] "core_utilisation $core_utilisation"
judge settings_aspect [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "aspect_ratio $aspect_ratio"
set highest_signal [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set highest_clock [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel]
judge settings_layers [expr {$highest_signal <= $top_signal_layer && $highest_clock <= $top_signal_layer}] \
  "signals $signal_layers, clocks $clock_layers"

# Vt mix: SLVT cells at most 35% of the standard cells, taps, fillers and decaps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$cells == 0} {
  judge slvt_share 0 "no standard cells in the layout"
} else {
  set slvt_pct [expr {100.0 * $slvt / $cells}]
  judge slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
    [format "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_pct $slvt_limit_pct]
}

# Outline and starting utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_width / $die_height}]
judge outline_aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "%.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]

set synth_area 0.0
set counts [open $::env(SYNTH_COUNTS)]
foreach line [split [read $counts] \n] {
  if {[lindex $line 0] eq "cell_area_um2"} {
    set synth_area [lindex $line 1]
  }
}
close $counts

set macros {}
set macro_area 0.0
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend flops $inst
  }
}
set start [expr {($synth_area + $macro_area) / $core_area}]
judge starting_utilisation [expr {abs($start - $target_utilisation) < 0.01}] \
  [format "%.1f%% from %.0f um2 of synthesised cells and %.0f um2 of macros" [expr {100 * $start}] $synth_area $macro_area]
puts [format "INFO placed utilisation %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Macros: orientation, pin edges facing open channels, halos
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round(4.0 * $dbu)}]
set wrong_orientation {}
set blocked_pins {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
foreach entry $boxes {
  lassign $entry inst box
  lassign $box x1 y1 x2 y2
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    lappend wrong_orientation "[$inst getName] $orientation"
    continue
  }
  # The fakeram pins are on the left edge, so MY turns them to the right.
  if {$orientation eq "R0"} {
    set front [list [expr {$x1 - $channel}] $y1 $x1 $y2]
  } else {
    set front [list $x2 $y1 [expr {$x2 + $channel}] $y2]
  }
  foreach other $boxes {
    if {[lindex $other 0] ne $inst && [overlaps $front [lindex $other 1]]} {
      lappend blocked_pins [$inst getName]
    }
  }
}
judge macro_count [expr {[llength $macros] == 47}] "[llength $macros] macros"
judge macro_orientation [expr {[llength $wrong_orientation] == 0}] \
  [expr {[llength $wrong_orientation] ? [lrange $wrong_orientation 0 4] : "R0 and MY only"}]
judge macro_pin_channels [expr {[llength $blocked_pins] == 0}] \
  [expr {[llength $blocked_pins] ? "pin edge blocked: [lrange $blocked_pins 0 4]" : "every pin edge faces an open channel"}]

# Each channel between a facing pair of macros carries a placement blockage.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_channels {}
set pairs 0
foreach entry $boxes {
  lassign $entry inst box
  if {[$inst getOrient] ne "R0"} {
    continue
  }
  lassign $box x1 y1 x2 y2
  set channel [list [expr {$x1 - round(12 * $dbu)}] [expr {$y1 + 1}] [expr {$x1 - 1}] [expr {$y2 - 1}]]
  set facing 0
  foreach other $boxes {
    if {[[lindex $other 0] getOrient] eq "MY" && [overlaps $channel [lindex $other 1]]} {
      set facing 1
    }
  }
  if {!$facing} {
    continue
  }
  incr pairs
  set covered 0
  foreach blockage $blockage_boxes {
    if {[overlaps [list [expr {$x1 - 2}] [expr {$y1 + 1}] [expr {$x1 - 1}] [expr {$y2 - 1}]] $blockage]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_channels [$inst getName]
  }
}
judge channel_keep_outs [expr {$pairs > 0 && [llength $open_channels] == 0}] \
  [expr {[llength $open_channels] ? "no blockage in the channel of [lrange $open_channels 0 2]" : "$pairs pin channels kept for wires"}]

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach entry $boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    if {[overlaps $cell [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
judge macro_keep_out [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells within $macro_halo um of a macro, such as [lindex $intruders 0]" : "no cell within $macro_halo um of a macro"}]

# Pin sides
set sides {
  left {desc_* pay_* cpl_*}
  right {ack0_* ack1_* egr0_* egr1_*}
  top {ahb_* fabric_clk}
  bottom {scan_* test_mode bist_* core_clk core_rst_n}
}
set misplaced {}
set unplaced {}
set high_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal_layer} {
        lappend high_pins $name
      }
      set on [dict create \
        left [expr {[$shape xMin] == [$die xMin]}] right [expr {[$shape xMax] == [$die xMax]}] \
        top [expr {[$shape yMax] == [$die yMax]}] bottom [expr {[$shape yMin] == [$die yMin]}]]
      if {$side eq "" || ![dict get $on $side]} {
        lappend misplaced "$name ([expr {$side eq {} ? {no side} : $side}])"
      }
    }
  }
}
judge pins_placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "unplaced: [lrange $unplaced 0 4]" : "every port has a pin"}]
judge pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, such as [lrange $misplaced 0 2]" : "west, east, north and south as the port table"}]
judge pin_layers [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above M7: [lrange $high_pins 0 4]" : "signal pins on M7 or below"}]

# M7 bands
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set band_faults {}
set previous ""
foreach band $bands {
  lassign $band x1 x2
  if {abs([um [expr {$x2 - $x1}]] - $band_width) > 0.001} {
    lappend band_faults "width [um [expr {$x2 - $x1}]] at [um $x1]"
  }
  if {$previous ne "" && abs([um [expr {$x1 - $previous}]] - $band_pitch) > 0.001} {
    lappend band_faults "pitch [um [expr {$x1 - $previous}]] at [um $x1]"
  }
  set previous $x1
}
judge m7_bands [expr {[llength $bands] > 0 && [llength $band_faults] == 0}] \
  [format "%d bands of %.3f um every %.3f um over the die height%s" [llength $bands] $band_width $band_pitch \
    [expr {[llength $band_faults] ? ", faults: [lrange $band_faults 0 2]" : ""}]]

# Share of the die's M7 tracks that lie inside a band, on the layout's own track grid
set m7_grid [$block findTrackGrid $m7]
set die_tracks 0
set band_tracks 0
if {$m7_grid ne "NULL"} {
  foreach x [$m7_grid getGridX] {
    if {$x < [$die xMin] || $x > [$die xMax]} {
      continue
    }
    incr die_tracks
    foreach band $bands {
      if {$x > [lindex $band 0] && $x < [lindex $band 1]} {
        incr band_tracks
        break
      }
    }
  }
}
set owed_tracks [expr {int(ceil($die_tracks * $target_band_share))}]
judge m7_share [expr {$die_tracks > 0 && $band_tracks >= $owed_tracks}] \
  [expr {$die_tracks == 0 ? "no M7 track grid in the layout" : \
    [format "%d of the die's %d M7 tracks in bands, %.2f%% (a third is %d)" $band_tracks $die_tracks \
      [expr {100.0 * $band_tracks / $die_tracks}] $owed_tracks]}]

# Nothing of ours on M7 in a band: supply wires, vias into M7, pins
set in_band {}
proc band_hit {x1 x2} {
  global bands
  foreach band $bands {
    if {$x1 < [lindex $band 1] && [lindex $band 0] < $x2} {
      return 1
    }
  }
  return 0
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        if {$m7 in $layers && [band_hit [$shape xMin] [$shape xMax]]} {
          lappend in_band "[$net getName] via at [um [$shape xMin]]"
        }
      } elseif {[$shape getTechLayer] eq $m7 && [band_hit [$shape xMin] [$shape xMax]]} {
        lappend in_band "[$net getName] M7 at [um [$shape xMin]]"
      }
    }
  }
}
judge m7_bands_free [expr {[llength $in_band] == 0}] \
  [expr {[llength $in_band] ? "[llength $in_band] shapes in bands, such as [lindex $in_band 0]" : "no supply wire or via of ours on M7 in a band"}]

# Supply mesh on M8 and M9, with pins on M9
set supply_faults {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_faults "$name missing"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer $supply_layers {
    if {![dict exists $layers $layer]} {
      lappend supply_faults "$name has no $layer straps"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        dict set pin_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne {M9}} {
    lappend supply_faults "$name pins on [dict keys $pin_layers]"
  }
}
judge supply_mesh [expr {[llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join $supply_faults {, }] : "VDD and VSS straps on M8 and M9, pins on M9"}]

# Signal wires of the routed stages: none above M7, none on M7 in a band
set high_wires 0
set band_wires 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_signal_layer} {
        incr high_wires
      } elseif {$layer eq $m7 && [band_hit [$shape xMin] [$shape xMax]]} {
        incr band_wires
      }
    }
  }
}
judge signal_layers [expr {$high_wires == 0}] "$high_wires signal wire pieces above M7"
judge m7_bands_signals [expr {$band_wires == 0}] "$band_wires signal wire pieces on M7 in a band"

# Routed design: every net wired, every supply pin joined, macros legal, no router
# violation and no negative slack in the flow's last report (ROUTE_DRC, ROUTE_SUMMARY)
if {[info exists ::env(ROUTE_DRC)]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set ends [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$ends > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  judge nets_routed [expr {[llength $unrouted] == 0}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] nets without wires: [lrange $unrouted 0 4]" : "every net with two or more pins is wired"}]

  set loose_supply {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose_supply "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  judge supply_pins [expr {[llength $loose_supply] == 0}] \
    [expr {[llength $loose_supply] ? "[llength $loose_supply] supply pins off their net: [lrange $loose_supply 0 4]" : "every supply pin is on its net"}]

  set illegal {}
  foreach entry $boxes {
    lassign $entry inst box
    lassign $box x1 y1 x2 y2
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
      lappend illegal "[$inst getName] outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend illegal "[$inst getName] [$inst getPlacementStatus]"
    }
    foreach other $boxes {
      if {[lindex $other 0] ne $inst && [overlaps $box [lindex $other 1]]} {
        lappend illegal "[$inst getName] overlaps [[lindex $other 0] getName]"
      }
    }
  }
  judge macros_legal [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] ? [join [lrange $illegal 0 3] {, }] : "47 macros fixed inside the die, no overlap"}]

  set violations -1
  if {[file exists $::env(ROUTE_DRC)]} {
    set report [open $::env(ROUTE_DRC)]
    set violations [regexp -all {violation type} [read $report]]
    close $report
  }
  judge router_drc [expr {$violations == 0}] \
    [expr {$violations < 0 ? "no router report $::env(ROUTE_DRC)" : "$violations router violations"}]

  set figures {}
  if {[file exists $::env(ROUTE_SUMMARY)]} {
    set summary [open $::env(ROUTE_SUMMARY)]
    foreach line [split [read $summary] \n] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> name value]} {
        dict set figures $name $value
      }
    }
    close $summary
  }
  foreach {item pattern} {setup_slack {^(setup_wns_.*_ps|wns_ps)$} hold_slack {^hold_wns_.*_ps$}} {
    set worst {}
    dict for {name value} $figures {
      if {[regexp $pattern $name] && ($worst eq {} || $value < [lindex $worst 1])} {
        set worst [list $name $value]
      }
    }
    if {$worst eq {}} {
      judge $item 0 "no figure for $item in $::env(ROUTE_SUMMARY)"
    } else {
      judge $item [expr {[lindex $worst 1] >= 0}] "[lindex $worst 0] [lindex $worst 1] in the flow's last report"
    }
  }
}

# Scan
# Readers of a net through buffers and inverters, as {instance pin} pairs
proc readers {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list $bterm port]
      }
    }
  }
  return $found
}

set plain_flops {}
foreach flop $flops {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    lappend plain_flops [$flop getName]
  }
}
judge scan_flops [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
  [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" : "[llength $flops] scan flops"}]

set enabled {}
set enable_port [$block findBTerm scan_en]
if {$enable_port ne "NULL"} {
  foreach reader [readers [$enable_port getNet]] {
    lassign $reader inst pin
    if {$pin eq "SE" && [regexp {^SDF} [[$inst getMaster] getName]]} {
      dict set enabled [$inst getName] 1
    }
  }
}
set loose [expr {[llength $flops] - [dict size $enabled]}]
judge scan_enable [expr {$loose == 0}] "[dict size $enabled] of [llength $flops] flops have SE on scan_en"

set chain_faults {}
set lengths {}
set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended ""
  while {$length <= [llength $flops]} {
    set next ""
    set others {}
    foreach reader [readers $net] {
      lassign $reader inst pin
      if {$pin eq "SI"} {
        lappend next $inst
      } elseif {$pin eq "port" && [string match scan_out* [$inst getName]]} {
        set ended [$inst getName]
      } elseif {$pin eq "A" && [string match AND2* [[$inst getMaster] getName]]} {
        foreach port [readers [[$inst findITerm Y] getNet]] {
          if {[lindex $port 1] eq "port" && [string match scan_out* [[lindex $port 0] getName]]} {
            set ended [[lindex $port 0] getName]
          }
        }
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict incr stitched [$flop getName]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
  if {$length == 0 || $length > $scan_chain_limit} {
    lappend chain_faults "chain $chain has $length flops"
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
}
set twice 0
dict for {name count} $stitched {
  if {$count > 1} {
    incr twice
  }
}
set missing [expr {[llength $flops] - [dict size $stitched]}]
if {$missing != 0 || $twice != 0} {
  lappend chain_faults "$missing flops on no chain, $twice on two"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge scan_chains [expr {[llength $chain_faults] == 0}] \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {, }] : "$scan_chains chains, longest $longest flops"}]

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
