# Port slacks of the flat block from the hand-off netlist and SPEF, for the model check

source [file join $::env(FLOW_DIR) handoff_libraries.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF_IN)

# Port budgets count from the clock port's edge here, not from the mean arrival, with the
# tree propagated inside. A Liberty model can carry only these, and its wrapper is timed
# with the port constraints written below.
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(SDC_OUT)
source [file join $::env(FLOW_DIR) handoff_slacks.tcl]
