# Power of the routed block at one corner, with the full-load activity of the idle-power check
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set reports $::env(POWER_REPORTS)

# The kit characterizes the SRAMs' fast corner at -55 C.
set sram_corner [string map {_m40C _m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib
read_def $::env(POWER_DEF)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

# Wires come from the placement, as in the idle-power check, so that the typical corner repeats
# its figures and the other corners differ from them by the libraries alone.
source $platform/setRC.tcl
estimate_parasitics -placement

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation

# cell pins by the source of their activity
set origins [dict create]
set pins [get_pins *]
foreach pin $pins {
    dict incr origins [lindex [get_property $pin activity] 2]
}

# macros, found by their LEF class
set macros {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macros {*}[get_cells -quiet -filter "ref_name == [$master getName]"]
        }
    }
}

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

set summary [open $reports/analysis.txt w]
puts $summary "corner $corner"
puts $summary "parasitics placement"
puts $summary "pins [llength $pins]"
dict for {origin count} $origins {
    puts $summary "origin $origin $count"
}
puts $summary "macros [llength $macros]"
puts $summary "ring_cells [dict size $ring_cells]"
puts $summary "mixed_clock_cells $mixed"
close $summary

report_power -digits 6
report_power -digits 6 -format json > $reports/groups.json
report_power -digits 6 -instances $macros > $reports/macros.rpt
report_power -digits 6 -instances [get_cells *] > $reports/instances.rpt
