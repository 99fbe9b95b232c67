# Scan shift mode of rtm

# Clocks
# The tester drives both clocks at the shift rate from one source, so they are timed together
# here. No chain crosses between them.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

# Test pins
# Shift holds scan enable and test mode high, which selects every scan input and opens
# scan_out.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] rtm_common.sdc]
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Register crossing
# The request and acknowledge paths between the clocks end at D pins, which every scan flop
# ignores while it shifts, and no chain crosses between the clocks. Their hold checks are
# dropped as in the functional modes, where the clocks are unrelated, and their setup stays
# timed at the shift period.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Scan ports
# The fabric-domain flops have chains of their own, placed by the stitch step. A scan port
# goes with the clock of the chain behind it, found from the register that it feeds or that
# feeds it. Before the chains are stitched, every scan port counts as a core port.
proc fabric_scan_ports {} {
    set fabric {}
    foreach cell [all_registers -clock fabric_clk -cells] {
        dict set fabric [get_full_name $cell] 1
    }
    set found {}
    foreach port [get_ports {scan_in[*]}] {
        foreach pin [get_fanout -from $port -endpoints_only -trace_arcs all] {
            if {[dict exists $fabric [regsub {/[^/]*$} [get_full_name $pin] {}]]} { lappend found [get_full_name $port] }
        }
    }
    foreach port [get_ports {scan_out[*]}] {
        foreach pin [get_fanin -to $port -startpoints_only -trace_arcs all] {
            if {[dict exists $fabric [regsub {/[^/]*$} [get_full_name $pin] {}]]} { lappend found [get_full_name $port] }
        }
    }
    return [lsort -unique $found]
}
set fabric_scan [fabric_scan_ports]
set core_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_full_name $port] ni $fabric_scan} { lappend core_scan [get_full_name $port] }
}

# Core ports, 40% of the shift period
set core_inputs [get_ports [concat {desc_valid desc_data[*] pay_valid pay_data[*] pay_side[*] cpl_ready
    ack0_valid ack0_data[*] ack1_valid ack1_data[*] egr0_ready egr1_ready bist_start} $core_scan] -filter "direction == input"]
set core_outputs [get_ports [concat {desc_ready pay_ready cpl_valid cpl_data[*] ack0_ready ack1_ready egr0_valid
    egr0_data[*] egr0_hdr[*] egr1_valid egr1_data[*] egr1_hdr[*] bist_done bist_fail[*]} $core_scan] -filter "direction == output"]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports, 40% of the shift period
set fabric_inputs [get_ports [concat {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
    ahb_hwdata[*] ahb_hready} $fabric_scan] -filter "direction == input"]
set fabric_outputs [get_ports [concat {ahb_hrdata[*] ahb_hreadyout ahb_hresp} $fabric_scan] -filter "direction == output"]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
