# Worst slacks and the slack at every port, in ps, written to SLACKS_OUT

set lines {}
lappend lines [format "setup_wns_ps %.2f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.2f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.2f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.2f" [sta::total_negative_slack -min]]
foreach port [get_ports *] {
  lappend lines "port [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
set slacks [open $::env(SLACKS_OUT) w]
puts $slacks [join $lines \n]
close $slacks
