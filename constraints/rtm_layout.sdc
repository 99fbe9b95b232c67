# Functional and BIST paths of rtm together, for synthesis and layout repair
#
# The collar selects are left free, so the repair sees the functional paths and the BIST
# pattern paths through the collar muxes at once. Sign-off times each mode apart with its own
# case analysis.
source [file join [file dirname [info script]] rtm_at_speed.sdc]

# Shift hold on the scan inputs
# The shift mode times scan_in with no input delay against the clock of its chain, which the
# functional bound above drops. Layout repair gets the same hold check so that it buffers the
# first link of each chain.
if {[llength [get_fanout -from $scan_inputs -endpoints_only -trace_arcs all]]} {
    unset_path_exceptions -hold -from $scan_inputs
    set_input_delay {*}$core -min 0 $scan_inputs
}
