# Constraints of one mode as they apply to the final rtm layout, flat and without procs

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)

# Slacks under these constraints, for the read-back of the written file
source [file join [file dirname [info script]] handoff_slacks.tcl]
