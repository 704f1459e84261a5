# Common set-up for every layout stage of attock_pic

set ::top attock_pic
set ::flow_dir $::env(FLOW_DIR)
set ::kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::constraints [file normalize [file dirname [info script]]/../constraints/func.sdc]
set_thread_count 8

# floorplan
set ::target_utilization 0.54
set ::aspect_ratio 2.0
set ::core_margin 5.0
set ::macro_halo 10.0
set ::channel_density 0.5
set ::pin_layer_horizontal Metal3
set ::pin_layer_vertical Metal2
set ::pin_pitch_x 4.8
set ::pin_pitch_y 4.2
set ::site_width 0.48
set ::row_height 3.78
set ::track_pitch_x 0.48
set ::track_pitch_y 0.42

# power grid
set ::rail_width 0.44
set ::metal5_strap_width 2.2
set ::metal5_strap_pitch 45.36
set ::topmetal1_strap_width 4.0
set ::topmetal1_strap_pitch 75.0
set ::rail_via_columns 2

# placement
set ::signal_layers Metal2-Metal5
set ::place_density 0.62
set ::max_placed_utilization 0.70
set ::wns_goal -0.42

# scan
set ::scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::clock_gate_cell sg13g2_slgcp_1
set ::scan_chains 8
set ::compute_chains 7
set ::scan_port_buffer sg13g2_buf_4
set ::scan_band_rows 4

# clock tree
set ::cts_cluster_size 8
set ::cts_max_skew 0.45
set ::cts_max_sink_slew 0.22
set ::insertion_limit 2.7
set ::skew_limit 0.6
set ::port_register_spread 0.3
set ::hold_margin 0.1
set ::delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# routing
set ::routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::antenna_diode sg13g2_antennanp
set ::antenna_margin 10
set ::filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# engineering change on the routed database
set ::eco_capacitance {slow 1.12 fast 0.88}
set ::eco_setup_margin 0.0
set ::eco_hold_margin 0.03

# Technology and cells come from the flow's platform, as sign-off reads them, since its via rules
# differ from the kit's own technology LEF. The macros come from the kit.
read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
read_lef $::kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $::kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Both corners from the start, so that every repair sees setup at the slow corner and hold at
# both, as sign-off times them.
define_corners slow fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_$cells.lib
    read_liberty -corner $corner $::kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$macros.lib
    read_liberty -corner $corner $::kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
}

# Reads the previous stage's database, or the netlist at the first stage.
proc load_stage {name} {
    if {$name eq "netlist"} {
        read_verilog $::env(NETLIST)
        link_design $::top
    } else {
        read_db $::flow_dir/$name.odb
    }
}

# Writes the database, a DEF for the open tools and sign-off, which cannot read it, and the
# netlist for the equivalence check.
proc save_stage {name} {
    write_def $::flow_dir/$name.def
    write_verilog $::flow_dir/$name.v
    write_db $::flow_dir/$name.odb
}

# Every supply pin of cells and macros on VDD or VSS, after any step that adds cells.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$} -ground
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}

# The layout times the test controls and resets as ports, so that repair sees the shift paths.
proc read_constraints {} {
    set ::test_controls_free 1
    read_sdc $::constraints
    source $::platform/setRC.tcl
}

# Stops the stage on an untimed endpoint, an unclocked register or a loop. The port of a forwarded
# clock ends the clock, not a data path, so it is the one endpoint allowed without a delay. Lines
# in brackets are the timer's own summary of the list.
proc require_constrained {} {
    set report [file join $::flow_dir reports check_setup.rpt]
    file mkdir [file dirname $report]
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report
    set forwarded {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] { lappend forwarded [get_full_name $source] }
        }
    }
    set gaps {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        set item [string trim $line]
        if {$item eq "" || [string index $item 0] eq "\["} continue
        if {[regexp {^Warning: There (?:is|are) \d+ unconstrained endpoints?\.$} $item]} continue
        if {$item in $forwarded} continue
        lappend gaps $item
    }
    close $file
    if {[llength $gaps]} {
        error "constraints leave gaps:\n[join $gaps \n]"
    }
}

# Hook of the layout tool at the end of a stage; nothing where the tool's entry gives none.
if {[info commands stage_done] eq ""} {
    proc stage_done {summary} { puts "$::env(STAGE): $summary" }
}

# Block instances, in microns.
proc macro_boxes {} {
    set boxes {}
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            expr {double($value) / $units}
        }]
    }
    return $boxes
}

# Stops the stage on a macro that leaves the core, overlaps another or is not fixed.
proc check_macros {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }]
    set boxes [macro_boxes]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
            error "macro [$inst getName] is [$inst getPlacementStatus], not placed and fixed"
        }
    }
    dict for {name box} $boxes {
        lassign $box x0 y0 x1 y1
        lassign $core_box cx0 cy0 cx1 cy1
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            error "macro $name ($box) leaves the core ($core_box)"
        }
        dict for {other other_box} $boxes {
            if {$other eq $name} continue
            lassign $other_box ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macro $name overlaps $other"
            }
        }
    }
}
