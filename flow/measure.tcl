# Figures of the clock tree, hold repair and slack, for every stage after the tree

# Worst setup and hold slack at each corner.
proc slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set figures $corner setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        dict set figures $corner hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    }
    return $figures
}

# Clock latency of every sink of a clock, macros included, late (max, the slow corner) or early
# (min, the fast corner). A sink on the falling edge arrives half a period later, which is taken
# off.
proc sink_latencies {clock side} {
    set half [expr {[get_property [get_clocks $clock] period] / 2}]
    set latencies {}
    foreach {edge shift} [list -rise_clock 0.0 -fall_clock $half] {
        foreach pin [all_registers $edge $clock -clock_pins] {
            set arrival [get_property $pin arrival_${side}_rise]
            if {![string is double -strict $arrival]} continue
            dict set latencies [get_full_name $pin] [expr {$arrival - $shift}]
        }
    }
    return $latencies
}

# Insertion, spread and mean of the clock arrivals, and the farthest port register from that mean,
# at each corner.
proc clock_figures {clock port_registers} {
    set figures {}
    foreach {corner side} {slow max fast min} {
        set latencies [sink_latencies $clock $side]
        set values [dict values $latencies]
        if {![llength $values]} { error "clock $clock has no sinks" }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set worst_pin ""
        foreach pin $port_registers {
            if {![dict exists $latencies $pin]} continue
            set offset [expr {[dict get $latencies $pin] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
        dict set figures $corner [dict create sinks [llength $values] mean $mean \
            insertion [tcl::mathfunc::max {*}$values] earliest [tcl::mathfunc::min {*}$values] \
            spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
            port_offset $worst port_pin $worst_pin latencies $latencies]
    }
    return $figures
}

# Clock pins of the registers on port paths: the first registers behind the inputs and the last
# ahead of the outputs. Resets and test controls are static and have none.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {rst_n ring_rst_n test_mode scan_en}} { lappend inputs $port }
    }
    set pins {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set inst [get_property $pin instance]
        foreach clock_pin [get_pins -of_objects $inst] {
            if {[get_property $clock_pin is_register_clock]} { lappend pins [get_full_name $clock_pin] }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_register_clock]} { lappend pins [get_full_name $pin] }
    }
    return [lsort -unique $pins]
}

# Driven macro inputs, those of them with a hold cell on the way from their driver, and all hold
# cells. Hold repair names its cells hold*, and the walk back from a pin passes buffers and delay
# cells only.
proc macro_hold_cells {} {
    set block [ord::get_db_block]
    set driven 0
    set delayed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            set held 0
            set tied 0
            for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
                set driver ""
                foreach load [$net getITerms] {
                    if {[$load isOutputSignal]} { set driver [$load getInst] }
                }
                if {$driver eq ""} break
                set cell [[$driver getMaster] getName]
                if {[string match sg13g2_tie* $cell]} { set tied 1 }
                if {[string match hold* [$driver getName]] || $cell in $::delay_cells} { set held 1 }
                if {![string match sg13g2_buf_* $cell] && $cell ni $::delay_cells} break
                set net [[$driver findITerm A] getNet]
            }
            if {$net eq "NULL" || $tied} continue
            incr driven
            incr delayed $held
        }
    }
    set hold_cells 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { incr hold_cells }
    }
    return [list $driven $delayed $hold_cells]
}

# How far each macro clock pin runs ahead of the registers that capture its read data, from the
# late latencies of a clock_figures row.
proc macro_clock_leads {latencies} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![$iterm isClocked]} continue
            set clock_pin [get_full_name [get_pins "$name/[[$iterm getMTerm] getName]"]]
            if {![dict exists $latencies $clock_pin]} continue
            set port [string index [[$iterm getMTerm] getName] 0]
            set outputs [get_pins -quiet "$name/${port}_DOUT*"]
            if {![llength $outputs]} continue
            set captures {}
            foreach pin [get_fanout -from $outputs -endpoints_only] {
                foreach capture [get_pins -of_objects [get_property $pin instance]] {
                    set capture_name [get_full_name $capture]
                    if {[dict exists $latencies $capture_name]} { lappend captures [dict get $latencies $capture_name] }
                }
            }
            if {![llength $captures]} continue
            set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
            dict set leads $clock_pin [expr {$mean - [dict get $latencies $clock_pin]}]
        }
    }
    return $leads
}

# Cell and macro area and the utilization of the core, fill left out.
proc area_figures {} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    return [dict create cells $count cell_area $cells macro_area $macros \
        utilization [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Worst clock slew at the macros' clock pins, late at the slow corner.
proc macro_clock_slew {} {
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set worst [tcl::mathfunc::max $worst [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
        }
    }
    return $worst
}
