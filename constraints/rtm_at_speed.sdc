# Clocks and interfaces of rtm at speed, shared by the functional and BIST modes

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]

# Test pins
# Scan is static outside shift, so both test pins are held low. This also makes scan_out
# constant, because test_mode gates it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rtm_common.sdc]
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# West: descriptors and payload in, completions out
set west_inputs [get_ports {desc_valid desc_data[*] pay_valid pay_data[*] pay_side[*] cpl_ready}]
set west_outputs [get_ports {desc_ready pay_ready cpl_valid cpl_data[*]}]
set_input_delay {*}$core -max 300 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 300 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# East: acks in, egress out
set east_inputs [get_ports {ack0_valid ack0_data[*] ack1_valid ack1_data[*] egr0_ready egr1_ready}]
set east_outputs [get_ports {ack0_ready ack1_ready egr0_valid egr0_data[*] egr0_hdr[*] egr1_valid egr1_data[*] egr1_hdr[*]}]
set_input_delay {*}$core -max 380 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 425 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North: AHB-Lite on the fabric clock
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 625 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 625 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# South: scan inputs
# Outside shift the tester holds the scan inputs still, and with scan_en low every scan flop
# loads D, so nothing on a scan input is captured. They are treated as static here, each
# bounded to one core period with no hold check, because the timer still checks the SI pins
# that they feed. Before the chains are stitched the scan inputs drive nothing.
set scan_inputs [get_ports {scan_in[*]}]
if {[llength [get_fanout -from $scan_inputs -endpoints_only -trace_arcs all]]} {
    set_max_delay 851 -ignore_clock_latency -from $scan_inputs
    set_false_path -hold -from $scan_inputs
}

# South: BIST start
# bist_start comes from a tester or a board switch with no clock of ours and is synchronised
# before its edge is detected. The wire is bounded to one core period and has no hold check.
set_max_delay 851 -ignore_clock_latency -from [get_ports bist_start]
set_false_path -hold -from [get_ports bist_start]

# South: BIST status
# bist_done and bist_fail change once at the end of a BIST run and then hold for thousands of
# cycles, so the reader samples them asynchronously. Each is bounded to one core period from
# its edge register, which keeps all 48 bits settling within the same cycle.
set_max_delay 851 -ignore_clock_latency -to [get_ports {bist_done bist_fail[*]}]

# Register crossing
# The AHB slave and the register block talk through a four-phase request and acknowledge.
# Only req, ack and the core reset level enter two-stage synchronisers, and the address,
# write data, read data and error stay still from before their strobe until after it is
# seen. Every path between the clocks is bounded to one period of its receiving clock, so
# held data settles before the synchronised strobe that qualifies it. Hold has no meaning
# between the unrelated clocks.
set_max_delay 851 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Collar selects
# Each SRAM collar chooses between its functional ports and the BIST command. The select of a
# strip comes from the BIST controller's strip register, which is found here as the register
# whose output reaches both the chip enable and the address of a macro.
proc collar_select_registers {} {
    set found {}
    foreach cell [all_registers -cells] {
        if {![string match u_mbist* [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set ends [lmap end [get_fanout -from $pin -endpoints_only -trace_arcs all] { get_full_name $end }]
            if {[lsearch -glob $ends */ce_in] >= 0 && [lsearch -glob $ends */addr_in*] >= 0} {
                lappend found $pin
            }
        }
    }
    if {![llength $found]} { error "no collar select register found under u_mbist" }
    return $found
}

# The value of a select register's output pin for a select of 0 or 1.
proc collar_select_level {pin select} {
    expr {[string match */QN [get_full_name $pin]] ? !$select : $select}
}
