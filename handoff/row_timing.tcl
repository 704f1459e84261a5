# Ring timing of attock_row at one corner, on the Liberty models or on the routed netlists
source [file join [file dirname [info script]] row_load.tcl]
read_sdc [file join [file dirname [info script]] row.sdc]

# Every ring path passes a ring pin of an instance: from the west ports into the first, from one
# instance into the next, and from the last to the east ports.
set ring_pins {}
foreach instance $row_instances {
    foreach name {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame} {
        lappend ring_pins {*}[get_pins $instance/$name]
    }
}

# Worst slack of each part of the ring: into the first instance from the west ports, from each
# instance into the next, and out of the last to the east ports.
proc ring_part {path_end} {
    set end [get_full_name [$path_end pin]]
    if {![regexp {^u_pic(\d+)/} $end -> index]} { return east }
    if {$index == 0} { return west }
    return "link[expr {$index - 1}]to$index"
}

file delete -force $result.rpt
set file [open $result w]
puts $file "instances [llength $row_instances], ring pins [llength $ring_pins], view $kind"
foreach {check side} {setup max hold min} {
    set worst {}
    foreach path_end [find_timing_paths -through $ring_pins -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {![$path_end is_check] && ![$path_end is_output_delay]} continue
        set slack [expr {1e9 * [$path_end slack]}]
        foreach part [list ring [ring_part $path_end]] {
            if {![dict exists $worst $part] || $slack < [lindex [dict get $worst $part] 0]} {
                dict set worst $part [list $slack [get_full_name [$path_end pin]]]
            }
        }
    }
    dict for {part figure} $worst {
        puts $file [format "%s %s %.4f %s" $part $check {*}$figure]
    }
    report_checks -through $ring_pins -path_delay $side -group_path_count 3 -format full_clock >> $result.rpt
}
close $file
