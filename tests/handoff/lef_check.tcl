# The rtm abstract in a fresh floorplan, held to the final layout's outline, pins and bands

source [file join $::env(FLOW_DIR) settings.tcl]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(LEF_IN)
set failures 0

proc judge {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# Outline, port count and M7 bands of the final layout, from its DEF
set def [open $::env(FINAL_DEF)]
set bands {}
set def_pins 0
set in_blockages 0
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {
    continue
  }
  if {[regexp {^PINS (\d+)} $line -> def_pins]} {
    continue
  }
  if {[string match "BLOCKAGES *" $line]} {
    set in_blockages 1
  } elseif {[string match "END BLOCKAGES*" $line]} {
    break
  } elseif {$in_blockages && [regexp {LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    if {$y1 <= 0 && $y2 >= $die_y} {
      lappend bands [list $x1 $x2]
    }
  }
}
close $def
if {![info exists die_x] || [llength $bands] == 0} {
  puts "FAIL final_def: no outline or no M7 bands read from $::env(FINAL_DEF)"
  puts "lef_check: FAIL"
  exit 1
}

# Fresh floorplan with the block placed 20 um inside it
set netlist [file join $::env(WORK_DIR) lef_top.v]
set file [open $netlist w]
puts $file "module lef_top ();\n  rtm u_block ();\nendmodule"
close $file
read_verilog $netlist
link_design lef_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {20 * $dbu}]
set master [[ord::get_db] findMaster rtm]
set width [$master getWidth]
set height [$master getHeight]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {($width + 2 * $margin) / double($dbu)}] [expr {($height + 2 * $margin) / double($dbu)}]] \
  -core_area [list 10 10 [expr {($width + 2 * $margin) / double($dbu) - 10}] [expr {($height + 2 * $margin) / double($dbu) - 10}]]
set instance [$block findInst u_block]
$instance setOrient R0
$instance setLocation $margin $margin
$instance setPlacementStatus FIRM

judge outline [expr {$width == $die_x && $height == $die_y}] \
  [format "%.3f x %.3f um, final layout %.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
    [expr {$die_x / double($dbu)}] [expr {$die_y / double($dbu)}]]

# Pin edges as the floorplan places them
set sides {
  west {desc_* pay_* cpl_*}
  east {ack0_* ack1_* egr0_* egr1_*}
  north {ahb_* fabric_clk}
  south {scan_* test_mode bist_* core_clk core_rst_n}
}
set outline [$instance getBBox]
set counts [dict create west 0 east 0 north 0 south 0]
set layers [dict create]
set misplaced {}
set wrong_layers {}
set supply_faults {}
set supply_shapes 0
set pin_total 0
foreach term [$instance getITerms] {
  set mterm [$term getMTerm]
  set name [$mterm getName]
  incr pin_total
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        incr supply_shapes
        if {[[$shape getTechLayer] getName] ne "M9"} {
          lappend supply_faults "$name on [[$shape getTechLayer] getName]"
        }
      }
    }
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
  set box [$term getBBox]
  set on [dict create \
    west [expr {[$box xMin] == [$outline xMin]}] east [expr {[$box xMax] == [$outline xMax]}] \
    north [expr {[$box yMax] == [$outline yMax]}] south [expr {[$box yMin] == [$outline yMin]}]]
  if {$side eq "" || ![dict get $on $side]} {
    lappend misplaced "$name ([expr {$side eq {} ? {no side} : $side}])"
    continue
  }
  dict incr counts $side
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$layer ni [expr {$side in {west east} ? $side_layers : $edge_layers}]} {
    lappend wrong_layers "$name on $layer"
  }
  dict set layers $side $layer [expr {[dict exists $layers $side $layer] ? [dict get $layers $side $layer] + 1 : 1}]
}
judge pin_count [expr {$pin_total == $def_pins}] "$pin_total pins, $def_pins ports in the final layout"
judge pin_edges [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge, such as [join [lrange $misplaced 0 2] {, }]" : "every signal pin on its edge"}]
foreach side {west east north south} {
  set on_layers {}
  if {[dict exists $layers $side]} {
    foreach layer [lsort [dict keys [dict get $layers $side]]] {
      lappend on_layers "$layer [dict get $layers $side $layer]"
    }
  }
  puts "INFO $side: [dict get $counts $side] pins ([join $on_layers {, }])"
}
judge pin_layers [expr {[llength $wrong_layers] == 0}] \
  [expr {[llength $wrong_layers] ? "[llength $wrong_layers] pins off the floorplan's layers, such as [join [lrange $wrong_layers 0 2] {, }]" : "west and east on [join $side_layers {, }], north and south on [join $edge_layers {, }]"}]
judge supply_pins [expr {$supply_shapes > 0 && [llength $supply_faults] == 0}] \
  [expr {[llength $supply_faults] ? [join [lrange $supply_faults 0 2] {, }] : "VDD and VSS, $supply_shapes straps on M9"}]

# Obstructions: present on every signal layer, none on M7 inside a band
set obstruction_layers [dict create]
set in_band {}
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  dict incr obstruction_layers $layer
  if {$layer ne "M7"} {
    continue
  }
  foreach band $bands {
    lassign $band x1 x2
    if {[$shape xMin] < $x2 && $x1 < [$shape xMax]} {
      lappend in_band [format "%.3f to %.3f um" [expr {[$shape xMin] / double($dbu)}] [expr {[$shape xMax] / double($dbu)}]]
    }
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstruction_layers $layer]} {
    lappend missing $layer
  }
}
judge obstructions [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "none on [join $missing {, }]" : "M1 to M7 covered, [dict get $obstruction_layers M7] shapes on M7"}]
judge m7_bands_open [expr {[llength $in_band] == 0}] \
  [expr {[llength $in_band] ? "[llength $in_band] overlaps of an M7 obstruction with a band, such as [lindex $in_band 0]" : "[llength $bands] bands of the final layout free of obstructions"}]

if {$failures} {
  puts "lef_check: FAIL"
  exit 1
}
puts "lef_check: PASS"
