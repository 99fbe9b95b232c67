# Static IR drop of the routed rtm in BIST mode, every macro active

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The kit's extraction rules give M8 and M9 the resistance that the platform leaves out.
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03

# Limit and macro powers
set limit_pct {}
set macro_mw [dict create]
set section {}
set limits_file [open $::env(IR_LIMITS)]
foreach line [split [read $limits_file] \n] {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq {}} {
    continue
  }
  if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} {
    continue
  }
  if {$section ni {limits power.macro_mw}} {
    continue
  }
  if {![regexp {^([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)$} $line -> key value] || ![string is double $value]} {
    puts "FAIL check_ir: cannot read '$line' in \[$section\] of $::env(IR_LIMITS)"
    exit 1
  }
  if {$section eq "limits" && $key eq "ir_drop_pct"} {
    set limit_pct $value
  } elseif {$section eq "power.macro_mw"} {
    dict set macro_mw $key $value
  }
}
close $limits_file
if {$limit_pct eq {} || [dict size $macro_mw] == 0} {
  puts "FAIL check_ir: $::env(IR_LIMITS) has no ir_drop_pct or no macro powers"
  exit 1
}

# Cell power in BIST mode
# Without a BIST activity file, inputs toggle 0.1 times a cycle and the rest is propagated.
# This overstates BIST mode, in which the datapath is held in reset through the march.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/rtm_bist.spef
read_spef $results/rtm_bist.spef
set_power_activity -input -activity 0.1
report_power > $reports/ir_bist_power.rpt

# Cell power without the macros
set group_w [dict create]
set rows [open $reports/ir_bist_power.rpt]
foreach line [split [read $rows] \n] {
  if {[regexp {^(Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    dict set group_w $group $watts
  }
}
close $rows
if {[dict size $group_w] != 3} {
  puts "FAIL check_ir: no Macro, Pad or Total row in $reports/ir_bist_power.rpt"
  exit 1
}
set cell_mw [expr {1e3 * ([dict get $group_w Total] - [dict get $group_w Macro] - [dict get $group_w Pad])}]

# Macro power in BIST mode
# March C- runs all 47 macros at once from one address generator. Each takes its full
# figure in every cycle, in place of its Liberty power.
set macro_count [dict create]
set macro_total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {![dict exists $macro_mw $name]} {
    puts "FAIL check_ir: no BIST power for macro [$inst getName] ($name)"
    exit 1
  }
  set power_mw [dict get $macro_mw $name]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
  dict incr macro_count $name
  set macro_total_mw [expr {$macro_total_mw + $power_mw}]
}
dict for {name count} $macro_count {
  puts [format "macros %-16s %3d x %.2f mW" $name $count [dict get $macro_mw $name]]
}
puts [format "power: macros %.1f mW, cells at most %.1f mW" $macro_total_mw $cell_mw]

# Feed points
# Each net is fed over its own M9 straps, the block's supply pins, in squares as wide as the
# strap, end to end. What drops above the pins is the top level's share.
set supply_volts 0.63
set voltages [dict create VDD $supply_volts VSS 0.0]
dict for {net_name volts} $voltages {
  set net [$block findNet $net_name]
  set sources [open $results/ir_bist_$net_name.vsrc w]
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x1 [expr {double([$wire xMin]) / $dbu}]
      set y1 [expr {double([$wire yMin]) / $dbu}]
      set x2 [expr {double([$wire xMax]) / $dbu}]
      set y2 [expr {double([$wire yMax]) / $dbu}]
      set size [expr {min($x2 - $x1, $y2 - $y1)}]
      set along_y [expr {$y2 - $y1 > $x2 - $x1}]
      set length [expr {max($x2 - $x1, $y2 - $y1)}]
      for {set step [expr {$size / 2}]} {$step < $length} {set step [expr {$step + $size}]} {
        if {$along_y} {
          set x [expr {($x1 + $x2) / 2}]
          set y [expr {$y1 + $step}]
        } else {
          set x [expr {$x1 + $step}]
          set y [expr {($y1 + $y2) / 2}]
        }
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr count
      }
    }
  }
  close $sources
  if {$count == 0} {
    puts "FAIL check_ir: $net_name has no M9 strap to feed it"
    exit 1
  }
  puts "$net_name: $count feed points on its M9 straps"
}

# Drop per net
set failures 0
dict for {net_name volts} $voltages {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set csv $reports/ir_bist_$net_name.csv
  analyze_power_grid -net $net_name -vsrc $results/ir_bist_$net_name.vsrc \
    -voltage_file $csv -error_file $reports/ir_bist_$net_name.rpt

  set worst_drop -1.0
  set pins 0
  set rows [open $csv]
  gets $rows
  while {[gets $rows line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-3 end] layer x y voltage
    if {[llength $fields] < 6 || ![string is double -strict $voltage]} {
      puts "FAIL check_ir: cannot read '$line' in $csv"
      exit 1
    }
    set drop [expr {abs($volts - $voltage)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place [list [lindex $fields 0] $layer $x $y]
    }
    incr pins
  }
  close $rows
  if {$pins == 0} {
    puts "FAIL check_ir: $csv lists no pin of $net_name"
    exit 1
  }

  lassign $worst_place inst_name layer x y
  set master [[[$block findInst $inst_name] getMaster] getName]
  set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
  set detail [format "worst drop %.2f mV, %.2f%% of %.2f V (limit %s%%), at %s (%s) on %s, x %.2f y %.2f um, %d pins" \
    [expr {$worst_drop * 1e3}] $drop_pct $supply_volts $limit_pct $inst_name $master $layer $x $y $pins]
  if {$drop_pct <= $limit_pct} {
    puts "PASS ir_bist.$net_name: $detail"
  } else {
    puts "FAIL ir_bist.$net_name: $detail"
    incr failures
  }
}

if {$failures} {
  puts "check_ir: FAIL"
  exit 1
}
puts "check_ir: PASS"
