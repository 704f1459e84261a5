# Attock-PIC functional mode

# compute clock, 96 times the chip rate
set compute_period 8.477
create_clock -name clk -period $compute_period [get_ports clk]

# ring clock and its forwarded copy
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_in_clk]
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

# drivers and loads
set clock_ports [get_ports {clk ring_in_clk}]
set data_inputs [get_ports {rst_n ring_rst_n test_mode scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast
                            m_axis_tready win_start fl_data[*] fl_valid ring_in_data[*] ring_in_frame}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# test controls
# The synthesis and layout flows set test_controls_free and time test_mode, scan_en and the resets
# as ports instead. Synthesis then sees through the reset bypass of the test mode, which it would
# otherwise take for an untimed clear and gate no clocks behind, and repair also sees the shift
# paths through the scan multiplexers and pads their hold.
set test_controls_free [expr {[info exists ::test_controls_free] && $::test_controls_free}]
if {!$test_controls_free} {
    # The block runs with the test logic idle: the reset synchronizers are in the path and clock
    # gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
    # Every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# north edge: sample input, cancelled output and strobes
set outside [at_mean_arrival clk]
set north_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready win_start}]
set north_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready win_done}]
set_input_delay {*}$outside -max 3.8 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs
set_output_delay {*}$outside -max 3.4 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# south edge: finger link
set finger_inputs [get_ports {fl_data[*] fl_valid}]
set_input_delay {*}$outside -max 4.2 $finger_inputs
set_input_delay {*}$outside -min 0.0 $finger_inputs
set_output_delay {*}$outside -max 4.2 [get_ports fl_ready]
set_output_delay {*}$outside -min 0.0 [get_ports fl_ready]

# south edge: scan chains 0 to 6 of the compute clock
set scan_budget [expr {0.4 * $compute_period}]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $compute_scan_in
set_input_delay {*}$outside -min 0.0 $compute_scan_in
set_output_delay {*}$outside -max $scan_budget $compute_scan_out
set_output_delay {*}$outside -min 0.0 $compute_scan_out
if {$test_controls_free} {
    set compute_controls [get_ports {rst_n test_mode scan_en}]
    set_input_delay {*}$outside -max $scan_budget $compute_controls
    set_input_delay {*}$outside -min 0.0 $compute_controls
}

# west edge: ring input, timed at the pin against the ring clock that arrives with it, so that each
# instance of a row meets its budget at its own pins. The inputs reach their first registers only
# after the ring clock's tree, and the flow pads their hold inside the block.
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -max $ring_budget $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

# west edge: scan chain 7 of the ring clock, from the mean arrival like the other scan ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports scan_in[7]]
set_input_delay {*}$ring_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports scan_out[7]]
set_output_delay {*}$ring_outside -min 0.0 [get_ports scan_out[7]]

# east edge: ring output, timed at the pin against the forwarded clock
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_out_clk -max $ring_budget $ring_outputs
set_output_delay -clock ring_out_clk -min 0.0 $ring_outputs

# asynchronous resets
if {$test_controls_free} {
    set_input_delay {*}$ring_outside -max $ring_budget [get_ports ring_rst_n]
    set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
} else {
    # Each reset reaches only its own synchronizer, which releases two cycles later. The bound
    # keeps the assertion within one compute cycle of the pin; hold does not apply to an
    # asynchronous input.
    set_max_delay $compute_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    # See the bound above.
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# mailbox between the ring and compute clocks
# The ring side holds address, data and direction before it raises the request, which the compute
# side sees two flops later, so one compute period bounds the held bus and the request.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The compute side holds read data before it raises the acknowledge, and its synchronized reset is
# synchronized again in the ring domain, so the same bound serves the way back.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning. Setup stays bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
