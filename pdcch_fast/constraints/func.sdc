# CLOCKS
create_clock -name clk -period 904.224 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Both test inputs are static in functional operation. Holding them low removes the scan enables
# and the reset bypass of the reset synchronizers, which only the shift mode uses.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# FFT port
set fft_inputs [get_ports {fft_valid fft_data[*] fft_symbol[*] fft_word[*]}]
set_input_delay {*}$clk_edge -max 405 $fft_inputs
set_input_delay {*}$clk_edge -min 0 $fft_inputs

# Subframe timing and sleep request
set sf_inputs [get_ports {sf_start sf_number[*]}]
set_input_delay {*}$clk_edge -max 460 $sf_inputs
set_input_delay {*}$clk_edge -min 0 $sf_inputs
set_output_delay {*}$clk_edge -max 460 [get_ports sleep_req]
set_output_delay {*}$clk_edge -min 0 [get_ports sleep_req]

# DCI port
set dci_outputs [get_ports {dci_valid dci_data[*]}]
set_output_delay {*}$clk_edge -max 510 $dci_outputs
set_output_delay {*}$clk_edge -min 0 $dci_outputs
set_input_delay {*}$clk_edge -max 510 [get_ports dci_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports dci_ready]

# Configuration ring, with its reset
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_edge -max 3200 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 3200 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Test ports, at 40% of the period. Chain 8 is the ring_clk chain.
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set clk_test_budget [expr {0.4 * 904.224}]
set_input_delay {*}$clk_edge -max $clk_test_budget $clk_test_inputs
set_input_delay {*}$clk_edge -min 0 $clk_test_inputs
set_output_delay {*}$clk_edge -max $clk_test_budget $clk_test_outputs
set_output_delay {*}$clk_edge -min 0 $clk_test_outputs
set_input_delay {*}$ring_edge -max 3200 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 3200 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n is asserted asynchronously and released through its reset synchronizer, so the port
# needs only a bound on its wire to the synchronizer and no hold check.
set_max_delay 904.224 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# PATH GROUPS
source [file join [file dirname [info script]] acs_loop.tcl]
group_path -name acs_loop -from $path_metrics -to $path_metrics
