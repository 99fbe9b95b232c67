# Limits of the rtm block, from its specification

kind = "block"
kit = "asap7"

# ceiling for the synthesized netlist, twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the IR analysis, at 1.175 GHz
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5
fakeram7_256x34 = 1.5

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk", "fabric_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# west, intake and completion
[[timing.port]]
name = ["desc_*", "pay_*", "cpl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# east, acks and egress
[[timing.port]]
name = ["ack*", "egr*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

# north, AHB-Lite on the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan shift, every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = ["ack*", "egr*"]
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained egress on the three-way fan-out workload
[[goal]]
figure = "bench_egress_per_cycle"
min = 1.8

# memory BIST of all macros, in core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 25000

# die of the outline frozen with the RTL, 365.80 x 304.83 um
[[goal]]
figure = "die_area_um2"
min = 111500
max = 111510
