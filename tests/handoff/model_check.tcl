# A Liberty model of rtm in a wrapper, held port by port to the flat block's slacks

source [file join [file dirname [info script]] slack_files.tcl]
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_IN)
read_liberty $::env(MODEL_IN)

# Wrapper with the ports of the hand-off netlist, named after this check's slack file
# because the model checks run side by side
set netlist [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist
set wrapper [file rootname $::env(SLACKS_OUT)]_wrapper.v
set file [open $wrapper w]
puts $file "module model_wrapper ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $::env(DESIGN_NAME) u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design model_wrapper

# Constraints of the flat run that name only ports and clocks
# The clock ports and the ports bounded by set_max_delay -ignore_clock_latency are
# not compared. A model puts the clock tree's latency inside its arcs, where such a
# bound can't leave it out, so these ports read the latency as extra delay or slack.
set sdc [open $::env(SDC_IN)]
set text [read $sdc]
close $sdc
set skipped [dict create]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  if {$command ne "" && ![string match #* $command] && ![regexp {get_pins|get_cells|get_lib_cells|^current_design} $command]} {
    if {[regexp {^(create_clock|set_max_delay -ignore_clock_latency)} $command]} {
      foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
        dict set skipped $port 1
      }
    }
    eval $command
  }
  set command ""
}
source [file join $::env(FLOW_DIR) handoff_slacks.tcl]

# Comparison, port by port
lassign [read_slacks $::env(FLAT_SLACKS)] flat_figures flat_ports
lassign [read_slacks $::env(SLACKS_OUT)] model_figures model_ports
set tolerance $::env(TOLERANCE_PS)
set compared [dict create input 0 output 0]
set unconstrained 0
set worst [dict create setup {0 none} hold {0 none}]
set faults {}
dict for {name flat} $flat_ports {
  if {[dict exists $skipped $name]} {
    continue
  }
  if {![dict exists $model_ports $name]} {
    if {[constrained [lindex $flat 1]] || [constrained [lindex $flat 2]]} {
      lappend faults "$name missing"
    }
    continue
  }
  set timed 0
  foreach index {1 2} side {setup hold} {
    set flat_slack [lindex $flat $index]
    set model_slack [lindex [dict get $model_ports $name] $index]
    set difference [slack_difference $flat_slack $model_slack]
    if {$difference eq "" || $difference > $tolerance} {
      lappend faults "$side at $name $model_slack, flat $flat_slack"
    }
    if {$difference ne "" && $difference > [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $difference $name]
    }
    if {[constrained $flat_slack]} {
      set timed 1
    }
  }
  if {$timed} {
    dict incr compared [lindex $flat 0]
  } else {
    incr unconstrained
  }
}

set total [expr {[dict get $compared input] + [dict get $compared output]}]
set label [file rootname [file tail $::env(MODEL_IN)]]
puts [format "INFO %s: %d ports compared (%d inputs, %d outputs), %d clock and set_max_delay ports left out, %d unconstrained" \
  $label $total [dict get $compared input] [dict get $compared output] [dict size $skipped] $unconstrained]
puts [format "INFO %s: worst difference %.2f ps in setup at %s, %.2f ps in hold at %s" $label \
  {*}[dict get $worst setup] {*}[dict get $worst hold]]
if {[llength $faults] || $total == 0} {
  puts "FAIL $label: [llength $faults] port slacks more than $tolerance ps from the flat block, such as [join [lrange $faults 0 2] {; }]"
  exit 1
}
puts "PASS $label: every compared port within $tolerance ps of the flat block"
