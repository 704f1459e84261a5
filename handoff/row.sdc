# attock_row functional mode, with the budgets of a single attock_pic at every instance

set compute_period 8.477
set ring_period 40.0
set instances [lmap port [get_ports clk_*] { string range [get_full_name $port] 4 end }]

# compute clock, one pin for each instance, from the baseband's balanced tree
set clock_ports [lmap index $instances { get_ports clk_$index }]
create_clock -name clk -period $compute_period $clock_ports

# ring clock enters at the west end and leaves, forwarded by every instance, at the east end
create_clock -name ring_clk -period $ring_period [get_ports ring_in_clk]
create_generated_clock -name ring_out_clk -source [get_ports ring_in_clk] -divide_by 1 [get_ports ring_out_clk]

# margins and on-chip variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_* ring_in_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# test controls: the row runs with the test logic idle
foreach index $instances {
    set_case_analysis 0 [get_ports test_mode_$index]
    set_case_analysis 0 [get_ports scan_en_$index]
}

# Port budgets of each instance, counted from the clock edge at the row's pins. The row has no
# registers of its own to take a mean arrival from, so the instances' insertion delay is charged
# to the compute-clock budgets, alike in both timings of the row. The ring ports are timed at the
# pin in the block too.
set scan_budget [expr {0.4 * $compute_period}]
set ring_budget [expr {0.4 * $ring_period}]
foreach index $instances {
    # north edge
    set inputs [get_ports "s_axis_tdata_$index\[*\] s_axis_tvalid_$index s_axis_tlast_$index m_axis_tready_$index win_start_$index"]
    set outputs [get_ports "m_axis_tdata_$index\[*\] m_axis_tvalid_$index m_axis_tlast_$index s_axis_tready_$index win_done_$index"]
    set_input_delay -clock clk -max 3.8 $inputs
    set_input_delay -clock clk -min 0.0 $inputs
    set_output_delay -clock clk -max 3.4 $outputs
    set_output_delay -clock clk -min 0.0 $outputs

    # south edge
    set inputs [get_ports "fl_data_$index\[*\] fl_valid_$index"]
    set_input_delay -clock clk -max 4.2 $inputs
    set_input_delay -clock clk -min 0.0 $inputs
    set_output_delay -clock clk -max 4.2 [get_ports fl_ready_$index]
    set_output_delay -clock clk -min 0.0 [get_ports fl_ready_$index]
    set inputs [get_ports [lmap bit {0 1 2 3 4 5 6} { string cat scan_in_$index \[ $bit \] }]]
    set outputs [get_ports [lmap bit {0 1 2 3 4 5 6} { string cat scan_out_$index \[ $bit \] }]]
    set_input_delay -clock clk -max $scan_budget $inputs
    set_input_delay -clock clk -min 0.0 $inputs
    set_output_delay -clock clk -max $scan_budget $outputs
    set_output_delay -clock clk -min 0.0 $outputs

    # scan chain 7 of the ring clock
    set_input_delay -clock ring_clk -max $ring_budget [get_ports scan_in_${index}\[7\]]
    set_input_delay -clock ring_clk -min 0.0 [get_ports scan_in_${index}\[7\]]
    set_output_delay -clock ring_clk -max $ring_budget [get_ports scan_out_${index}\[7\]]
    set_output_delay -clock ring_clk -min 0.0 [get_ports scan_out_${index}\[7\]]

    # Each reset reaches only its own synchronizer, as in the block.
    set_max_delay $compute_period -ignore_clock_latency -from [get_ports "rst_n_$index ring_rst_n_$index"]
    # See the bound above.
    set_false_path -hold -from [get_ports "rst_n_$index ring_rst_n_$index"]
}

# west end: ring input of the first instance, against the ring clock at the row's pin as in the
# block, so its hold is the first instance's own
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay -clock ring_clk -max $ring_budget $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

# east end: ring output of the last instance, timed at the pin against the forwarded clock
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_out_clk -max $ring_budget $ring_outputs
set_output_delay -clock ring_out_clk -min 0.0 $ring_outputs

# mailbox crossings inside each instance, bounded as in the block
# The ring side holds the bus before it raises the request, so one compute period bounds it.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Read data and the acknowledge on the way back, bounded alike.
set_max_delay $compute_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
