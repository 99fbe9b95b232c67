# One hand-off SDC on the hand-off netlist and SPEF, held to the source constraints' slacks

source [file join $::env(FLOW_DIR) handoff_libraries.tcl]
source [file join [file dirname [info script]] slack_files.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_IN)
read_sdc $::env(SDC_IN)
source [file join $::env(FLOW_DIR) handoff_slacks.tcl]

lassign [read_slacks $::env(REFERENCE_SLACKS)] reference_figures reference_ports
lassign [read_slacks $::env(SLACKS_OUT)] figures ports
set tolerance 0.1
set faults {}
dict for {name value} $reference_figures {
  set difference [slack_difference $value [dict get $figures $name]]
  if {$difference eq "" || $difference > $tolerance} {
    lappend faults "$name [dict get $figures $name], source constraints $value"
  }
}
set compared 0
dict for {name reference} $reference_ports {
  if {![dict exists $ports $name]} {
    if {[constrained [lindex $reference 1]] || [constrained [lindex $reference 2]]} {
      lappend faults "port $name missing"
    }
    continue
  }
  foreach index {1 2} side {setup hold} {
    set difference [slack_difference [lindex $reference $index] [lindex [dict get $ports $name] $index]]
    if {$difference eq "" || $difference > $tolerance} {
      lappend faults "$side at $name [lindex [dict get $ports $name] $index], source constraints [lindex $reference $index]"
    } elseif {[constrained [lindex $reference $index]]} {
      incr compared
    }
  }
}
set mode [file rootname [file tail $::env(SDC_IN)]]
set summary [format "setup %.2f ps, hold %.2f ps, %d port slacks" \
  [dict get $figures setup_wns_ps] [dict get $figures hold_wns_ps] $compared]
if {[llength $faults] || $compared == 0} {
  puts "FAIL $mode: [llength $faults] slacks differ from the source constraints by over $tolerance ps, such as [join [lrange $faults 0 2] {; }]"
  exit 1
}
puts "PASS $mode: $summary as with the source constraints"
