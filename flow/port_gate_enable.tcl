# Port gate enables, before global placement
#
# The nine clock gates of an egress lane (eight for the data, one for the header) take
# port_load as their enable, and port_load needs egr_ready, an input that arrives 380 ps
# after the mean clock arrival. The gates stand early in the clock tree, about 170 ps
# before their registers, since each clocks 64 or more port registers spread along the
# east edge, so the enable has little time. Synthesis forms port_load in one gate that
# also drives the lane's entry and pointer logic, and the placer then puts that gate among
# the entry logic, which can lie far west of both the pin and the port gates; the enable
# ran out and back through the buffers of the shared net.
#
# Here the gates on the way from egr_ready to each lane's enable (one to five, as
# synthesis formed them) are copied before placement. The copies take the same side
# inputs, the first takes egr_ready, and the last drives the nine clock gates alone; the
# originals keep their other loads. The placer then sets the copies between the pin and
# the gates. The copies have the originals' function, and the equivalence check proves the
# final netlist against the RTL.

proc port_gate_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The gates from a net back to the port's net, nearest the net first, each with the
# input pin that lies on the way; empty if the port is not reached within depth gates
proc port_gate_way {net port_net depth} {
  set driver [port_gate_driver $net]
  if {$driver eq "" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return {}
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq $port_net} {
      return [list [list $inst [[$term getMTerm] getName]]]
    }
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set way [port_gate_way [$term getNet] $port_net [expr {$depth - 1}]]
    if {[llength $way] > 0} {
      return [linsert $way 0 [list $inst [[$term getMTerm] getName]]]
    }
  }
  return {}
}

proc copy_port_gate_enable {block lane} {
  set port [$block findBTerm egr${lane}_ready]
  if {$port eq "NULL"} {
    error "port gate enables: no port egr${lane}_ready"
  }
  set names [list "g_egress\[$lane\].u_egress.u_header_gate.u_icg"]
  for {set part 0} {$part < 8} {incr part} {
    lappend names "g_egress\[$lane\].u_egress.g_port_lane\[$part\].u_port_gate.u_icg"
  }
  set gates {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "port gate enables of lane $lane: no clock gate $name"
    }
    lappend gates $inst
  }
  # Every gate's enable is port_load: one net, formed from egr_ready within five gates
  set nets [lsort -unique [lmap gate $gates { [[$gate findITerm ENA] getNet] getName }]]
  if {[llength $nets] != 1} {
    error "port gate enables of lane $lane: [llength $nets] enable nets, one expected ($nets)"
  }
  set enable [$block findNet [lindex $nets 0]]
  set way [port_gate_way $enable [$port getNet] 5]
  if {[llength $way] == 0} {
    error "port gate enables of lane $lane: enable net [$enable getName] is not formed from egr${lane}_ready within five gates"
  }
  set loads [expr {[llength [$enable getITerms]] - 1}]
  if {$loads == [llength $gates]} {
    puts "Port gate enables of lane $lane: the enable drives the nine gates alone, left as it is"
    return
  }
  # Copies from the port's end: each takes the original's side inputs and the previous
  # copy's output on the way. Cells and nets take different names, since a netlist reader
  # may refuse a cell named like a wire.
  set previous [$port getNet]
  set copied {}
  set index 0
  foreach step [lreverse $way] {
    lassign $step original way_pin
    set copy [odb::dbInst_create $block [$original getMaster] port_gate_copy_${lane}_$index]
    foreach term [$original getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {$pin eq $way_pin} {
        [$copy findITerm $pin] connect $previous
      } else {
        [$copy findITerm $pin] connect [$term getNet]
      }
    }
    set output [odb::dbNet_create $block port_gate_enable_${lane}_$index]
    foreach term [$original getITerms] {
      if {[$term isOutputSignal]} {
        [$copy findITerm [[$term getMTerm] getName]] connect $output
      }
    }
    set previous $output
    lappend copied "[$original getName] ([[$original getMaster] getName])"
    incr index
  }
  foreach gate $gates {
    set term [$gate findITerm ENA]
    $term disconnect
    $term connect $previous
  }
  puts "Port gate enables of lane $lane: [join $copied {, }] copied for the nine gates;\
    the enable keeps [expr {$loads - [llength $gates]}] other loads"
}

foreach lane {0 1} {
  copy_port_gate_enable $block $lane
}
