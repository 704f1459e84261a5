# Clock trees of attock_pic, then setup and hold repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set reports [file join $flow_dir reports]

# Trees of clk and ring_clk. The library's fanout limit of 8 holds on clock nets too, so no
# cluster is larger, and the skew bound keeps the builder from spending the 0.6 ns target on
# timing.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -max_sink_slew $cts_max_sink_slew
report_cts -out_file $reports/clock_tree_cts.rpt

# Port delays follow the mean arrival once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set port_pins [port_registers]
set built_slack [slack_figures]

# Setup first, then hold with a margin, which the macros' long hold times at the slow corner need
# once the wires are extracted.
repair_timing -setup
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
check_placement
estimate_parasitics -placement

# reports
report_clock_latency > $reports/clock_tree_latency.rpt
report_clock_skew > $reports/clock_tree_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/clock_tree_limits.rpt
report_design_area

set repaired [clock_figures clk $port_pins]
set ring [clock_figures ring_clk $port_pins]
set slack [slack_figures]
lassign [macro_hold_cells] macro_inputs delayed_inputs all_hold_cells
foreach {name figures} [list clk $repaired ring_clk $ring] {
    foreach corner {slow fast} {
        set row [dict get $figures $corner]
        puts [format "clock_tree: %s at %s, %d sinks, insertion %.3f ns, spread %.3f ns, mean %.3f ns, port registers within %.3f ns (%s)" \
            $name $corner [dict get $row sinks] [dict get $row insertion] [dict get $row spread] \
            [dict get $row mean] [dict get $row port_offset] [dict get $row port_pin]]
    }
}
foreach corner {slow fast} {
    puts [format "clock_tree: %s corner, setup slack %.3f ns (%.3f before repair), hold slack %.3f ns (%.3f before repair)" \
        $corner [dict get $slack $corner setup] [dict get $built_slack $corner setup] \
        [dict get $slack $corner hold] [dict get $built_slack $corner hold]]
}
puts "clock_tree: hold repair added $hold_cells cells ($all_hold_cells in all), $delayed_inputs of $macro_inputs driven macro inputs behind a hold cell"
puts [format "clock_tree: clock slew at the macro pins at most %.3f ns" [macro_clock_slew]]
dict for {pin lead} [macro_clock_leads [dict get $repaired slow latencies]] {
    puts [format "clock_tree: %s runs %.3f ns ahead of its read registers" $pin $lead]
}

# every clk sink within the insertion and skew targets at the slow corner, and the port registers
# near the mean arrival at both corners
set slow [dict get $repaired slow]
if {[dict get $slow insertion] > $insertion_limit || [dict get $slow spread] > $skew_limit} {
    error [format "clk insertion %.3f ns and spread %.3f ns, limits %.1f and %.1f ns" \
        [dict get $slow insertion] [dict get $slow spread] $insertion_limit $skew_limit]
}
foreach corner {slow fast} {
    set offset [dict get $repaired $corner port_offset]
    if {abs($offset) > $port_register_spread} {
        error [format "port register %s is %.3f ns from the mean clk arrival at the %s corner, limit %.2f ns" \
            [dict get $repaired $corner port_pin] $offset $corner $port_register_spread]
    }
}
connect_supplies
stage_done [format "insertion %.3f ns, spread %.3f ns, setup %.3f ns, hold %.3f ns" [dict get $slow insertion] \
    [dict get $slow spread] [dict get $slack slow setup] [tcl::mathfunc::min [dict get $slack slow hold] \
    [dict get $slack fast hold]]]

save_stage clock_tree
