# attock_row in test mode at 25 MHz, with the scan budgets of a single attock_pic at every instance

set shift_period 40.0
set budget [expr {0.4 * $shift_period}]

# Mean clock arrival at one instance's registers, from its clock pin, as measured on the routed
# block when its views were written. The block's scan budgets count from it, and the row has no
# registers of its own to take it from.
foreach name {COMPUTE_ARRIVAL RING_ARRIVAL} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        error "row_shift.sdc: $name must give the mean clock arrival in ns"
    }
}
set compute_arrival $::env(COMPUTE_ARRIVAL)
set ring_arrival $::env(RING_ARRIVAL)
set instances [lmap port [get_ports clk_*] { string range [get_full_name $port] 4 end }]

# compute clock, one pin for each instance, from the baseband's balanced tree
create_clock -name clk -period $shift_period [lmap index $instances { get_ports clk_$index }]

# ring clock at the west end, forwarded by every instance to the next
create_clock -name ring_clk -period $shift_period [get_ports ring_in_clk]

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

# The ring clock of an instance is taken where it enters the instance's clock tree: the pin of a
# model, or the one cell that the pin drives in a routed netlist, which the netlist's own
# parasitics join to the pin.
proc ring_clock_pin {index} {
    set cell [get_cells u_pic$index]
    if {![get_property $cell is_hierarchical]} {
        return [get_pins u_pic$index/ring_in_clk]
    }
    set loads [get_pins -of_objects [get_nets u_pic$index/ring_in_clk] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "row_shift.sdc: u_pic$index/ring_in_clk drives [llength $loads] cells, not one"
    }
    return $loads
}

# Scan budgets of each instance, 40% of the period from the mean arrival. Chains 0 to 6 count
# from the edge at the instance's clk pin, chain 7 from the ring clock where the instances to the
# west have forwarded it. scan_en and test_mode count from both, as in the block.
foreach index $instances {
    set ring_reference [list -clock ring_clk -reference_pin [ring_clock_pin $index]]

    # chains 0 to 6
    set inputs [get_ports [lmap bit {0 1 2 3 4 5 6} { string cat scan_in_$index \[ $bit \] }]]
    set outputs [get_ports [lmap bit {0 1 2 3 4 5 6} { string cat scan_out_$index \[ $bit \] }]]
    set_input_delay -clock clk -max [expr {$compute_arrival + $budget}] $inputs
    set_input_delay -clock clk -min $compute_arrival $inputs
    set_output_delay -clock clk -max [expr {$budget - $compute_arrival}] $outputs
    set_output_delay -clock clk -min [expr {-$compute_arrival}] $outputs

    # chain 7
    set_input_delay {*}$ring_reference -max [expr {$ring_arrival + $budget}] [get_ports scan_in_${index}\[7\]]
    set_input_delay {*}$ring_reference -min $ring_arrival [get_ports scan_in_${index}\[7\]]
    set_output_delay {*}$ring_reference -max [expr {$budget - $ring_arrival}] [get_ports scan_out_${index}\[7\]]
    set_output_delay {*}$ring_reference -min [expr {-$ring_arrival}] [get_ports scan_out_${index}\[7\]]

    # test controls
    set controls [get_ports "scan_en_$index test_mode_$index"]
    set_input_delay -clock clk -max [expr {$compute_arrival + $budget}] $controls
    set_input_delay -clock clk -min $compute_arrival $controls
    set_input_delay {*}$ring_reference -max [expr {$ring_arrival + $budget}] -add_delay $controls
    set_input_delay {*}$ring_reference -min $ring_arrival -add_delay $controls
    # Each delay of scan_en and test_mode holds only at the flops of its own clock. Taken across,
    # it would meet the one-period crossing bound below with 16 ns already spent.
    set_false_path -from [get_clocks ring_clk] -through $controls -to [get_clocks clk]
    # See above: the compute clock's delay at the ring node's flops.
    set_false_path -from [get_clocks clk] -through $controls -to [get_clocks ring_clk]
}

# crossings inside each instance, bounded as in the block
# The tester runs the two clocks unrelated and shift moves no data between them, so the mailbox
# keeps its bound of one compute period.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# See above: the way back from the compute clock to the ring clock.
set_max_delay 8.477 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold between asynchronous clocks has no meaning. Setup stays bounded above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
