# Attock-PIC test mode at 25 MHz, as written into the shift timing views

# both clocks from the tester at 25 MHz
set shift_period 40.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_in_clk]
create_generated_clock -name ring_out_clk -source [get_ports ring_in_clk] -divide_by 1 [get_ports ring_out_clk]

# margins and on-chip variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# loads
# The views carry no driving cell, because the model writer would count it into every arc.
set_load 0.020 [all_outputs]

# test controls
# Neither scan_en nor test_mode is held. The tester switches scan_en between shift and capture at
# the test clock, so it is timed as an input of both clocks below, and the views carry its checks
# at every scan flop, clock gate and memory enable. test_mode only selects the reset bypass and is
# timed the same way, so its checks at the reset pins are kept too.

source /opt/signoff/sdc.tcl

# ports of the compute clock, 40% of the period
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $shift_period}]
set compute_inputs [get_ports {rst_n test_mode scan_en s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready win_start
                               fl_data[*] fl_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready win_done fl_ready
                                scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $budget $compute_inputs
set_input_delay {*}$outside -min 0.0 $compute_inputs
set_output_delay {*}$outside -max $budget $compute_outputs
set_output_delay {*}$outside -min 0.0 $compute_outputs

# ports of the ring clock, 40% of the period
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_frame scan_in[7]}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget [get_ports scan_out[7]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[7]]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_out_clk -max $budget $ring_outputs
set_output_delay -clock ring_out_clk -min 0.0 $ring_outputs

# test controls at the ring clock, for the ring node's scan flops and reset bypass
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$ring_outside -max $budget -add_delay $test_controls
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_controls

# crossings between the ring and compute clocks
# The tester runs the two clocks unrelated. Shift moves no data between them, because each chain
# stays in one domain, and the functional crossings keep the bound of one compute period.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# See above: the way back from the compute clock to the ring clock.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# In test mode the compute reset comes straight from its pin, so it reaches the ring domain's copy
# of its synchronizer with the pin's 16 ns outside delay already spent. That one crossing is
# bounded by the port budget plus one compute period.
set_max_delay [expr {$budget + 8.477}] -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning. Setup stays bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# scan_en and test_mode carry one delay for each clock, and each delay holds only at the flops of
# its own clock. Taken across, it would meet the one-period crossing bound above with 16 ns spent.
set_false_path -from [get_clocks ring_clk] -through $test_controls -to [get_clocks clk]
# See above: the compute clock's delay at the ring node's flops.
set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks ring_clk]
