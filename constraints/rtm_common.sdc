# Margins, port loading and variation shared by every mode of rtm

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" {ack* egr*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Core reset
# core_rst_n is asynchronous to both clocks and feeds only the two-stage reset synchroniser.
# Its wire is bounded to one core period, and its hold check is dropped because the
# synchroniser, not the arrival time, resolves the sampling edge.
set_max_delay 851 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Port budgets count from the registers' mean clock arrival.
source /opt/signoff/sdc.tcl
