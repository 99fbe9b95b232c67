# Clock tree of rtm, then setup and hold repair on the propagated clocks

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Clock wires are routed on M5 and up, not at the platform's average layer.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The skew bound serves the port budgets, which count from the mean arrival at the
# port registers and allow them 30 ps about it.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 30

# The constraints propagate the clocks and refer the port delays to the mean arrival
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

write_db $results/${design}_cts.odb
write_def $results/${design}_cts.def

set stage cts
source $flow_dir/report_timing.tcl
report_clock_skew > $reports/cts_skew.rpt
