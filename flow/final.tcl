# Final database, DEF and netlist of attock_pic, then timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_stage eco
set ::clock_tree_built 1
read_constraints
set reports [file join $flow_dir reports]
check_placement
set antennas [check_antennas]

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage final

extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_latency > $reports/final_latency.rpt

set slack [slack_figures]
set clock [clock_figures clk [port_registers]]
set area [area_figures]
lassign [macro_hold_cells] macro_inputs delayed_inputs all_hold_cells
foreach corner {slow fast} {
    puts [format "final: %s corner, setup slack %.3f ns, hold slack %.3f ns" $corner \
        [dict get $slack $corner setup] [dict get $slack $corner hold]]
    set row [dict get $clock $corner]
    puts [format "final: clk at %s, insertion %.3f ns, spread %.3f ns, port registers within %.3f ns" $corner \
        [dict get $row insertion] [dict get $row spread] [dict get $row port_offset]]
}
puts [format "final: clock slew at the macro pins at most %.3f ns" [macro_clock_slew]]
dict for {pin lead} [macro_clock_leads [dict get $clock slow latencies]] {
    puts [format "final: %s runs %.3f ns ahead of its read registers" $pin $lead]
}
puts [format "final: %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" [dict get $area cells] \
    [dict get $area cell_area] [dict get $area macro_area] [dict get $area utilization]]
puts "final: $all_hold_cells hold cells, $delayed_inputs of $macro_inputs driven macro inputs behind one, $antennas antenna nets"
stage_done [format "setup %.3f ns, hold %.3f ns on extracted wires" [dict get $slack slow setup] \
    [tcl::mathfunc::min [dict get $slack slow hold] [dict get $slack fast hold]]]
