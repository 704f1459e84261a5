# Power of the routed block at one corner with the full-load activity of the idle-power check,
# and the cells of the ring clock's domain
source [file join [file dirname [info script]] .. flow power_analysis.tcl]

# clocks seen at each cell's inputs
set ring_cells [dict create]
set clocked [dict create]
set mixed 0
foreach cell [get_cells *] {
    set clocks {}
    foreach pin [get_pins -of $cell -filter "direction == input"] {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    set name [get_full_name $cell]
    if {$clocks ne ""} {
        dict set clocked $name 1
        set ring [llength [lsearch -all -glob $clocks ring*]]
        if {$ring == [llength $clocks]} {
            dict set ring_cells $name 1
        } elseif {$ring > 0} {
            incr mixed
        }
    } elseif {[string match u_ring.* $name]} {
        dict set ring_cells $name 1
    }
}

# Buffers outside the ring node that carry ring data (port buffers, hold buffers, the held
# mailbox buses) belong to the ring as well. They are found by tracing forward from the ring's
# registers and input ports up to the next register or clock pin.
set front {}
dict for {name flag} $ring_cells {
    if {[dict exists $clocked $name]} {
        lappend front {*}[get_nets -quiet -of [get_pins -of [get_cells $name] -filter "direction == output"]]
    }
}
foreach port [get_ports {ring_in_data[*] ring_in_frame ring_rst_n}] {
    lappend front {*}[get_nets [get_name $port]]
}
while {[llength $front] > 0} {
    set next {}
    foreach net $front {
        foreach load [get_pins -quiet -of $net -filter "direction == input"] {
            set cell [get_cells -of $load]
            set name [get_full_name $cell]
            if {[dict exists $ring_cells $name] || [dict exists $clocked $name]} {
                continue
            }
            dict set ring_cells $name 1
            lappend next {*}[get_nets -quiet -of [get_pins -of $cell -filter "direction == output"]]
        }
    }
    set front $next
}

set domain [open $reports/ring_domain.txt w]
foreach name [lsort [dict keys $ring_cells]] {
    puts $domain $name
}
close $domain

set summary [open $reports/analysis.txt a]
puts $summary "ring_cells [dict size $ring_cells]"
puts $summary "mixed_clock_cells $mixed"
close $summary
