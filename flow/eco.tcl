# Engineering change on the routed attock_pic: timing on extracted wires, repair of what is left
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] measure.tcl]
load_stage route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
set work [file join $flow_dir eco]
file mkdir $work
set rules $platform/IHP_rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $signal_layers

# Timing as sign-off reads it: one nominal extraction, with the capacitance spread to the maximum
# at the slow corner and to the minimum at the fast one. The nominal figures are kept as well,
# because the repair rounds extract nominal wires and must aim past the spread.
proc extracted_figures {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::work/$name.spef
    read_spef $::work/$name.spef
    set nominal [slack_figures]
    foreach {corner factor} $::eco_capacitance {
        exec python3 [file join [file dirname $::constraints] .. handoff scale_spef.py] \
            $::work/$name.spef $::work/${name}_$corner.spef --capacitance $factor
        read_spef -corner $corner $::work/${name}_$corner.spef
    }
    set figures [slack_figures]
    dict set figures slews [sta::max_slew_violation_count]
    dict set figures capacitances [sta::max_capacitance_violation_count]
    dict set figures fanouts [sta::max_fanout_violation_count]
    dict set figures cells [llength [$::block getInsts]]
    dict set figures nominal $nominal
    return $figures
}

proc violations {figures} {
    set names {}
    if {[dict get $figures slow setup] < 0} { lappend names "setup at the slow corner" }
    foreach corner {slow fast} {
        if {[dict get $figures $corner hold] < 0} { lappend names "hold at the $corner corner" }
    }
    foreach kind {slews capacitances fanouts} {
        if {[dict get $figures $kind] > 0} { lappend names "[dict get $figures $kind] $kind over the limit" }
    }
    return $names
}

# worst endpoints, setup at the slow corner and hold at the fast one
proc endpoint_reports {name} {
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end \
        > $::reports/${name}_setup_endpoints.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format full_clock \
        -fields {slew capacitance fanout} >> $::reports/${name}_setup_endpoints.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end \
        > $::reports/${name}_hold_endpoints.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format full_clock \
        -fields {slew capacitance fanout} >> $::reports/${name}_hold_endpoints.rpt
}

set before [extracted_figures before]
set left [violations $before]
endpoint_reports eco_before

# Violations in a report of the router's checker.
proc router_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}
set routed_drc [router_violations $reports/route_drc_final.rpt]
set routed_antennas [check_antennas]

set record [open $reports/eco.txt w]
puts $record [format "%-28s %12s %12s" figure before after]
proc record_row {label before after} {
    puts $::record [format "%-28s %12s %12s" $label $before $after]
    puts [format "eco: %-28s %12s %12s" $label $before $after]
}

# Figures before and after, or before alone with the after column left unchanged.
proc record_figures {before {after {}}} {
    foreach {label key} {"setup slow (ns)" {slow setup} "hold slow (ns)" {slow hold} "hold fast (ns)" {fast hold}} {
        record_row $label [format %.3f [dict get $before {*}$key]] \
            [expr {$after eq {} ? "unchanged" : [format %.3f [dict get $after {*}$key]]}]
    }
    foreach key {slews capacitances fanouts cells} {
        record_row $key [dict get $before $key] [expr {$after eq {} ? "unchanged" : [dict get $after $key]}]
    }
}

if {![llength $left]} {
    # Nothing to repair: the routed database goes on as it is. It is copied, not written again,
    # because extraction has changed the database in memory.
    foreach kind {odb def v} {
        file copy -force $flow_dir/route.$kind $flow_dir/eco.$kind
    }
    record_figures $before
    record_row "router violations" $routed_drc unchanged
    record_row "antenna nets" $routed_antennas unchanged
    puts $record "nothing left to repair; the routed database is passed on unchanged"
    close $record
    puts "eco: nothing left to repair; the routed database is passed on unchanged"
    stage_done "nothing left to repair"
    return
}

puts "eco: left after routing: [join $left {, }]"

# Repair rounds on extracted wires: repair, legalize, route the touched nets, extract again. The
# rounds see nominal wires, so each margin takes in what the corner's spread cost before repair.
# The fillers come out first, so that new and resized cells find room, and go back in afterwards.
set nominal [dict get $before nominal]
set setup_margin [expr {$eco_setup_margin + max(0.0, [dict get $nominal slow setup] - [dict get $before slow setup])}]
set hold_margin $eco_hold_margin
foreach corner {slow fast} {
    set spread [expr {[dict get $nominal $corner hold] - [dict get $before $corner hold]}]
    set hold_margin [expr {max($hold_margin, $eco_hold_margin + $spread)}]
}
puts [format "eco: repair aims at %.3f ns of setup and %.3f ns of hold on nominal wires" $setup_margin $hold_margin]
remove_fillers
repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args [list -ext_model_file $rules]
filler_placement $filler_cells
connect_supplies
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
set drc [router_violations $reports/eco_drc_final.rpt]
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]

# The database is written ahead of the second extraction, as in the final stage.
save_stage eco

set after [extracted_figures after]
endpoint_reports eco_after
record_figures $before $after
record_row "router violations" $routed_drc $drc
record_row "antenna nets" $routed_antennas $antennas
set still [violations $after]
puts $record "left after repair: [expr {[llength $still] ? [join $still {, }] : {none}}]"
close $record
puts "eco: left after repair: [expr {[llength $still] ? [join $still {, }] : {none}}]"
if {[llength $still] || $drc || $antennas} {
    error "eco: the repair left [join [concat $still [list "$drc router violations" "$antennas antenna nets"]] {, }]"
}
stage_done [format "setup %.3f ns, hold %.3f ns after repair" [dict get $after slow setup] \
    [tcl::mathfunc::min [dict get $after slow hold] [dict get $after fast hold]]]
