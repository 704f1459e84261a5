# Slack of release 1.1's clear path at one corner, on the routed netlist with that corner's parasitics
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design attock_pic
read_spef $::env(PARASITICS)
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# The new logic starts at the access registers and the shadow entries' write enables, and ends
# at the estimator's state registers and clock gates. Every such path passes the compare's
# output, a clear or a keep net.
set through [get_pins {eco1_slot_moved_cell/X eco1_clear_*_cell/X eco1_keep_*_cell/Y}]
if {[llength $through] != 25} {
    puts "clear path: found [llength $through] of the 25 pins of the clear logic"
    exit 1
}

set result [open $::env(RESULT) w]
set failed 0
foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -through $through -group_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        puts "clear path: no constrained $check path"
        exit 1
    }
    set slack [get_property $path slack]
    set line [format "%s %s %.3f %s %s" $::env(CORNER) $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $result $line
    puts "clear path: $line"
    if {$slack < 0} { set failed 1 }
}
report_checks -path_delay max -through $through -format full_clock -fields {slew capacitance fanout}
report_checks -path_delay min -through $through -format full_clock -fields {slew capacitance fanout}
close $result
exit $failed
