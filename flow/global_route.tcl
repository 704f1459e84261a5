# Global routing of attock_pic, repair on the routed wires, antenna repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_stage clock_tree
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $flow_dir reports]

# Signals stay on Metal2 to Metal5, with Metal1 left to the rails and the cells' pins. Capacity is
# cut hardest on Metal2, which the pin access crowds, so the detailed router finds room there.
set_routing_layers -signal $signal_layers -clock $signal_layers
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_slack [slack_figures]

# Repairs on the global routes, whose nets are routed again once the cells have moved.
global_route -start_incremental
repair_design
repair_timing -setup
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
global_route -end_incremental

# Antenna diodes where a long wire would charge a gate, with some margin under the ratios.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas -report_file $reports/global_route_antennas.rpt]
estimate_parasitics -global_routing

# reports
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_limits.rpt
report_design_area
report_wire_length -global_route -summary

set slack [slack_figures]
set clock [clock_figures clk [port_registers]]
lassign [macro_hold_cells] macro_inputs delayed_inputs all_hold_cells
foreach corner {slow fast} {
    puts [format "global_route: %s corner, setup slack %.3f ns (%.3f before repair), hold slack %.3f ns (%.3f before repair)" \
        $corner [dict get $slack $corner setup] [dict get $routed_slack $corner setup] \
        [dict get $slack $corner hold] [dict get $routed_slack $corner hold]]
}
set slow [dict get $clock slow]
puts [format "global_route: clk insertion %.3f ns, spread %.3f ns, port registers within %.3f ns" \
    [dict get $slow insertion] [dict get $slow spread] [dict get $slow port_offset]]
puts "global_route: hold repair added $hold_cells cells ($all_hold_cells in all), $delayed_inputs of $macro_inputs driven macro inputs behind a hold cell"
puts "global_route: $antennas nets over the antenna ratios after repair"

connect_supplies
stage_done [format "setup %.3f ns, hold %.3f ns, %d antenna nets" [dict get $slack slow setup] \
    [tcl::mathfunc::min [dict get $slack slow hold] [dict get $slack fast hold]] $antennas]

save_stage global_route
