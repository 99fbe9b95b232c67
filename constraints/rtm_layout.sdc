# Functional and BIST paths of rtm together, for synthesis and layout repair
#
# The collar selects are left free, so the repair sees the functional paths and the BIST
# pattern paths through the collar muxes at once. Sign-off times each mode apart with its own
# case analysis.
source [file join [file dirname [info script]] rtm_at_speed.sdc]
