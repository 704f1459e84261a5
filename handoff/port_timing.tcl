# Worst check slack behind each input and arrival at each output, by clock, edge and transition

proc port_timing {file clocks skip} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $skip} { lappend inputs $port }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ni $skip} { lappend outputs $port }
    }

    # Every port gets a zero delay against one clock at a time, at the clock pin as in a model's
    # arcs, and only paths launched and captured by that clock count, so that no crossing enters a
    # figure.
    foreach clock $clocks {
        set_input_delay 0.0 -clock $clock $inputs
        set_output_delay 0.0 -clock $clock $outputs

        # A model's pin is one endpoint with checks against both edges of a clock, so each edge is
        # searched apart, or the worst path at the pin would hide the other edge's checks.
        foreach port $inputs {
            set name [get_full_name $port]
            foreach from {rise fall} {
                foreach side {max min} {
                    set worst {}
                    foreach capture {rise fall} {
                        foreach path_end [find_timing_paths -${from}_from $port -${capture}_to [get_clocks $clock] \
                                -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
                            if {[$path_end is_unconstrained] || [$path_end is_output_delay] || [$path_end is_path_delay]} continue
                            set target [$path_end target_clk]
                            if {$target in {"" NULL} || [get_name $target] ne $clock} continue
                            set edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
                            set key [list [$path_end check_role] $edge]
                            set slack [$path_end slack]
                            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                                dict set worst $key $slack
                            }
                        }
                    }
                    dict for {key slack} $worst {
                        lassign $key role edge
                        puts $file "input $name $role $clock $edge $from $side $slack"
                    }
                }
            }
        }

        foreach port $outputs {
            set name [get_full_name $port]
            foreach launch {rise fall} {
                foreach to {rise fall} {
                    foreach side {max min} {
                        set path_ends [find_timing_paths -${launch}_from [get_clocks $clock] -${to}_to $port \
                            -path_delay $side -group_path_count 1 -endpoint_path_count 1]
                        foreach path_end $path_ends {
                            if {[$path_end is_unconstrained]} continue
                            puts $file "output $name $clock $launch $to $side [$path_end data_arrival_time]"
                        }
                    }
                }
            }
        }
    }
}
