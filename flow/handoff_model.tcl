# Liberty timing model of the final rtm layout, one corner and mode a session

source [file join [file dirname [info script]] handoff_libraries.tcl]
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)

# The SDC comes without set_driving_cell, which would add the slow library's buffer to
# every arc from an input, clock included.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(MODEL_OUT)
