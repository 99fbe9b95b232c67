# Reading and comparing the slack files that flow/handoff_slacks.tcl writes

proc read_slacks {path} {
  set figures [dict create]
  set ports [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "port"} {
      dict set ports [lindex $line 1] [lrange $line 2 4]
    } elseif {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  if {[dict size $ports] == 0} {
    error "no port slacks in $path"
  }
  list $figures $ports
}

proc constrained {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# Difference of two slacks: 0 where neither is constrained, empty where only one is
proc slack_difference {first second} {
  set first_timed [constrained $first]
  set second_timed [constrained $second]
  if {!$first_timed && !$second_timed} {
    return 0.0
  }
  if {!$first_timed || !$second_timed} {
    return ""
  }
  expr {abs($first - $second)}
}
