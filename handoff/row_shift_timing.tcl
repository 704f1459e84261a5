# Scan timing of attock_row in test mode at one corner, on the shift models or on the routed netlists
source [file join [file dirname [info script]] row_load.tcl]
read_sdc [file join [file dirname [info script]] row_shift.sdc]

# Row ports of each part of an instance: chains 0 to 6 on clk, chain 7 on the ring clock, and
# the test controls, which reach both.
proc part_ports {index part} {
    switch $part {
        scan {
            set bits {0 1 2 3 4 5 6}
            return [list [get_ports [lmap bit $bits { string cat scan_in_$index \[ $bit \] }]] \
                [get_ports [lmap bit $bits { string cat scan_out_$index \[ $bit \] }]]]
        }
        chain7 { return [list [get_ports scan_in_${index}\[7\]] [get_ports scan_out_${index}\[7\]]] }
        controls { return [list [get_ports "scan_en_$index test_mode_$index"] {}] }
    }
}

# Worst slack over the checks behind the inputs and the output delays at the outputs. Crossings
# bounded by set_max_delay are left out, as in the block's own timing of its ports.
proc worst_end {inputs outputs side} {
    set path_ends {}
    if {[llength $inputs]} {
        lappend path_ends {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 20 -endpoint_path_count 1]
    }
    if {[llength $outputs]} {
        lappend path_ends {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 20 -endpoint_path_count 1]
    }
    set worst {}
    foreach path_end $path_ends {
        if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
        if {![$path_end is_check] && ![$path_end is_output_delay]} continue
        set slack [expr {1e9 * [$path_end slack]}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$path_end pin]]]
        }
    }
    return $worst
}

file delete -force $result.rpt
set file [open $result w]
puts $file "instances [llength $row_instances], view $kind"
set all_inputs {}
set all_outputs {}
foreach {check side} {setup max hold min} {
    set overall {}
    foreach instance $row_instances {
        set index [string range $instance 5 end]
        foreach part {scan chain7 controls} {
            lassign [part_ports $index $part] inputs outputs
            if {$check eq "setup"} {
                lappend all_inputs {*}$inputs
                lappend all_outputs {*}$outputs
            }
            set worst [worst_end $inputs $outputs $side]
            if {$worst eq ""} continue
            puts $file [format "pic%s_%s %s %.4f %s" $index $part $check {*}$worst]
            if {$overall eq "" || [lindex $worst 0] < [lindex $overall 0]} {
                set overall $worst
            }
        }
    }
    if {$overall ne ""} {
        puts $file [format "shift %s %.4f %s" $check {*}$overall]
    }
    report_checks -from $all_inputs -path_delay $side -group_path_count 3 -format full_clock >> $result.rpt
    report_checks -to $all_outputs -path_delay $side -group_path_count 3 -format full_clock >> $result.rpt
}
close $file
