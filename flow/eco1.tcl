# ECO1 on release 1.0's routed attock_pic: a write to PATHn that moves the slot to another pilot or
# another ray clears path n's filter state on the edge that writes the shadow entry
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] measure.tcl]
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
set work [file join $flow_dir eco1]
file mkdir $reports $work
set rules $platform/IHP_rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $signal_layers
set paths 12
set state_bits 21

# The fill cells come out first, so that the new cells find room, and go back in at the end. The
# release's one decap cell stays where it is.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
        odb::dbInst_destroy $inst
    }
}
set release_cells [$block getInsts]

# Global routing follows the edits from here, so that only the nets they touch are routed again.
global_route -start_incremental

# lookup
proc cell {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "eco1: no cell $name in the release netlist" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is on no net" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

# The clock gate whose gated clock reaches a register, through the tree's buffers.
proc clock_gate {register} {
    set net [pin_net $register CLK]
    while {[set iterm [driver $net]] ne ""} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} { return $inst }
        set net [[input_iterm $inst] getNet]
    }
    error "eco1: no clock gate above [$register getName]"
}

# The loads of an enable's logic driver that lead to the given clock-gate pins, found by walking
# back from each pin through repeaters. Inverters must come in pairs, and a repeater on the way
# may feed nothing but the gates' own enable tree.
proc enable_root {gate_pins} {
    set root ""
    set loads {}
    set tree {}
    foreach pin $gate_pins {
        set iterm $pin
        set inversions 0
        while 1 {
            set net [$iterm getNet]
            set source [driver $net]
            if {$source eq "" || ![is_repeater [$source getInst]]} break
            lappend tree $net
            if {[string match sg13g2_inv_* [[[$source getInst] getMaster] getName]]} { incr inversions }
            set iterm [input_iterm [$source getInst]]
        }
        if {$inversions % 2} { error "eco1: enable of [[$pin getInst] getName] is inverted" }
        if {$root ne "" && $net ne $root} { error "eco1: the gates of one path have two enables" }
        set root $net
        if {[lsearch -exact $loads $iterm] < 0} { lappend loads $iterm }
    }
    set tree [lsort -unique $tree]
    foreach net $tree {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [lsearch -exact $gate_pins $iterm] >= 0} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst] && [lsearch -exact $tree [[driver_of $inst] getNet]] >= 0} continue
            error "eco1: enable tree net [$net getName] also feeds [$inst getName]"
        }
    }
    return [list $root $loads]
}

# new cells and nets
set new_cells {}
proc add_cell {master name pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco1: cannot create $name" }
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "eco1: cannot create net $name" }
    return $net
}

# One gate whose output is a new net.
proc gate {master name output inputs} {
    set net [add_net $name]
    add_cell $master ${name}_cell [dict merge $inputs [list $output $net]]
    return $net
}

# register file nets
# The compare, the clear and the gate enables must fit in the cycle that executes the write. The
# read multiplexer and the shadow entries' write enables both come too late to select the entry
# for the compare, so the access address gets a decoder of its own.
proc access_bit {bit} { pin_net [cell "u_regs.access_wdata\[$bit\]\$_DFFE_PP_"] Q }
proc shadow_bit {field path bit} { pin_net [cell "u_regs.shadow_$field\[$path\]\[$bit\]\$_DFFE_PN0P_"] Q }

set write_enables {}
for {set path 0} {$path < $paths} {incr path} {
    set shadow_gate [clock_gate [cell "u_regs.shadow_offset\[$path\]\[0\]\$_DFFE_PN0P_"]]
    lappend write_enables [lindex [enable_root [list [$shadow_gate findITerm GATE]]] 0]
}

# address decode
set address [lmap bit {0 1 2 3 4 5 6 7} { pin_net [cell "u_regs.access_address\[$bit\]\$_DFFE_PP_"] Q }]
set address_low [lrange $address 0 3]
set inverted [lmap bit {0 1 2 3} { gate sg13g2_inv_1 eco1_address_n_$bit Y [list A [lindex $address $bit]] }]
set path_page [gate sg13g2_nor4_1 eco1_path_page Y [list A [lindex $address 4] B [lindex $address 5] \
    C [lindex $address 6] D [lindex $address 7]]]
set selects {}
for {set path 0} {$path < $paths} {incr path} {
    set literals [lmap bit {0 1 2 3} { expr {($path >> $bit) & 1 ? [lindex $address_low $bit] : [lindex $inverted $bit]} }]
    set row [gate sg13g2_and4_1 eco1_address_row_$path X [list A [lindex $literals 0] B [lindex $literals 1] \
        C [lindex $literals 2] D [lindex $literals 3]]]
    lappend selects [gate sg13g2_and2_1 eco1_select_$path X [list A $row B $path_page]]
}

# addressed entry
proc addressed {field bit name} {
    set terms {}
    for {set path 0} {$path < $::paths} {incr path 2} {
        set next [expr {$path + 1}]
        lappend terms [gate sg13g2_a22oi_1 ${name}_term_$path Y [list \
            A1 [lindex $::selects $path] A2 [shadow_bit $field $path $bit] \
            B1 [lindex $::selects $next] B2 [shadow_bit $field $next $bit]]]
    }
    set low [gate sg13g2_nand3_1 ${name}_low Y [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]]
    set high [gate sg13g2_nand3_1 ${name}_high Y [list A [lindex $terms 3] B [lindex $terms 4] C [lindex $terms 5]]]
    return [gate sg13g2_or2_1 $name X [list A $low B $high]]
}

# PN_OFFSET compare
set offset_terms {}
for {set bit 0} {$bit < 9} {incr bit} {
    set old [addressed offset $bit eco1_old_offset_$bit]
    lappend offset_terms [gate sg13g2_xor2_1 eco1_offset_diff_$bit X [list A [access_bit $bit] B $old]]
}
set offset_low [gate sg13g2_or4_1 eco1_offset_low X [list A [lindex $offset_terms 0] B [lindex $offset_terms 1] \
    C [lindex $offset_terms 2] D [lindex $offset_terms 3]]]
set offset_high [gate sg13g2_or4_1 eco1_offset_high X [list A [lindex $offset_terms 4] B [lindex $offset_terms 5] \
    C [lindex $offset_terms 6] D [lindex $offset_terms 7]]]
set offset_moved [gate sg13g2_or3_1 eco1_offset_moved X [list A $offset_low B $offset_high C [lindex $offset_terms 8]]]

# DELAY step
# step = new - old in 13 bits, as new + ~old + 1, with the carries of a Kogge-Stone tree. The carry
# in is folded into bit 0's generate. No carry out means a negative step.
set delay_bits {0 1 2 3 4 5 6 7 8 9 10 11}
set new_delay [lmap bit $delay_bits { access_bit [expr {12 + $bit}] }]
set old_delay [lmap bit $delay_bits { addressed delay $bit eco1_old_delay_$bit }]
set propagate {}
set generate {}
foreach bit $delay_bits new $new_delay old $old_delay {
    lappend propagate [gate sg13g2_xnor2_1 eco1_propagate_$bit Y [list A $new B $old]]
    if {$bit == 0} {
        lappend generate [gate sg13g2_nand2b_1 eco1_generate_0 Y [list A_N $new B $old]]
    } else {
        lappend generate [gate sg13g2_nor2b_1 eco1_generate_$bit Y [list A $old B_N $new]]
    }
}
set group_generate $generate
set group_propagate $propagate
foreach span {1 2 4 8} {
    set next_generate $group_generate
    set next_propagate $group_propagate
    for {set bit $span} {$bit < 12} {incr bit} {
        set lower [expr {$bit - $span}]
        lset next_generate $bit [gate sg13g2_a21o_1 eco1_generate_${span}_$bit X [list \
            A1 [lindex $group_propagate $bit] A2 [lindex $group_generate $lower] B1 [lindex $group_generate $bit]]]
        if {$lower >= $span} {
            lset next_propagate $bit [gate sg13g2_and2_1 eco1_propagate_${span}_$bit X [list \
                A [lindex $group_propagate $bit] B [lindex $group_propagate $lower]]]
        }
    }
    set group_generate $next_generate
    set group_propagate $next_propagate
}
set step [list [gate sg13g2_xor2_1 eco1_step_0 X [list A [lindex $new_delay 0] B [lindex $old_delay 0]]]]
for {set bit 1} {$bit < 12} {incr bit} {
    lappend step [gate sg13g2_xor2_1 eco1_step_$bit X [list A [lindex $propagate $bit] B [lindex $group_generate [expr {$bit - 1}]]]]
}
set carry [lindex $group_generate 11]

# More than +8: a bit at 16 or above, or 8 with a lower bit. Less than -8: below 4,088 in 12 bits.
set up_high [gate sg13g2_or4_1 eco1_up_high X [list A [lindex $step 11] B [lindex $step 10] C [lindex $step 9] D [lindex $step 8]]]
set up_middle [gate sg13g2_or4_1 eco1_up_middle X [list A [lindex $step 7] B [lindex $step 6] C [lindex $step 5] D [lindex $step 4]]]
set up_low [gate sg13g2_or3_1 eco1_up_fraction X [list A [lindex $step 2] B [lindex $step 1] C [lindex $step 0]]]
set up_nine [gate sg13g2_and2_1 eco1_up_nine X [list A [lindex $step 3] B $up_low]]
set up_far [gate sg13g2_or3_1 eco1_up_far X [list A $up_high B $up_middle C $up_nine]]
set down_high [gate sg13g2_and4_1 eco1_down_high X [list A [lindex $step 11] B [lindex $step 10] C [lindex $step 9] D [lindex $step 8]]]
set down_middle [gate sg13g2_and4_1 eco1_down_middle X [list A [lindex $step 7] B [lindex $step 6] C [lindex $step 5] D [lindex $step 4]]]
set down_far [gate sg13g2_nand3_1 eco1_down_far Y [list A $down_high B $down_middle C [lindex $step 3]]]
set delay_moved [gate sg13g2_mux2_1 eco1_delay_moved X [list S $carry A0 $down_far A1 $up_far]]
set slot_moved [gate sg13g2_or2_1 eco1_slot_moved X [list A $offset_moved B $delay_moved]]

# per-path clear
# A path clears on the shadow entry's own write enable. Its state registers load 0 through one AND
# gate each behind the shared update, and its clock gates open on the clear as well.
for {set path 0} {$path < $paths} {incr path} {
    set write_enable [lindex $write_enables $path]
    set clear [gate sg13g2_and2_1 eco1_clear_$path X [list A $write_enable B $slot_moved]]
    set keep [gate sg13g2_nand2_1 eco1_keep_$path Y [list A $write_enable B $slot_moved]]

    set registers {}
    foreach component {i q} {
        for {set bit 0} {$bit < $state_bits} {incr bit} {
            dict set registers ${component}_${path}_$bit \
                [cell "u_estimate.state_$component\[$path\]\[$bit\]\$_DFFE_PN0P_"]
        }
    }
    set gate_pins {}
    foreach register [dict values $registers] {
        set pin [[clock_gate $register] findITerm GATE]
        if {[lsearch -exact $gate_pins $pin] < 0} { lappend gate_pins $pin }
    }
    dict for {name register} $registers {
        set data_pin [$register findITerm D]
        set update [$data_pin getNet]
        $data_pin disconnect
        set data [add_net eco1_state_$name]
        $data_pin connect $data
        set data_gate [add_cell sg13g2_and2_1 [$data getName]_cell [list A $update B $keep X $data]]
        $data_gate setLocation {*}[$register getLocation]
        $data_gate setPlacementStatus PLACED
    }

    lassign [enable_root $gate_pins] enable loads
    set opened [add_net eco1_enable_$path]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $opened
    }
    add_cell sg13g2_or2_1 eco1_enable_${path}_cell [list A $enable B $clear X $opened]
    puts [format "eco1: path %d, %d state registers behind %d clock gates, write enable %s" $path \
        [dict size $registers] [llength $gate_pins] [$write_enable getName]]
}

# placement
# A new cell starts at the middle of the cells it connects, and the legalizer takes it to the
# nearest free sites.
proc seat {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return 0 }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    return 1
}

# Every cell of the release keeps its master and its place. The placer sees them locked, and the
# repair steps see them as dont_touch, so that only the new cells are sized, buffered and moved.
set release_status {}
set touchable {}
foreach inst $release_cells {
    dict set release_status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    if {![$inst isDoNotTouch]} {
        lappend touchable $inst
        $inst setDoNotTouch 1
    }
}

# The data gates start at their registers, and the rest follows its placed neighbours.
set waiting [lmap inst $new_cells { expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]} }]
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        if {![seat $inst]} { lappend still $inst }
    }
    if {[llength $still] == [llength $waiting]} { error "eco1: [llength $still] new cells have no placed neighbour" }
    set waiting $still
}
connect_supplies
detailed_placement
puts "eco1: [llength $new_cells] cells added"

# The clear nets reach 42 data gates each across the core, so they get their buffer trees here.
estimate_parasitics -placement
repair_design
detailed_placement
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [llength $release_cells]}]
puts "eco1: $added cells added with the clear trees"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco1_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# timing on extracted wires
# As sign-off reads it: one nominal extraction, with the capacitance spread to the maximum at the
# slow corner and to the minimum at the fast one.
proc extracted_figures {name} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::work/$name.spef
    foreach {corner factor} $::eco_capacitance {
        exec python3 [file join [file dirname $::constraints] .. handoff scale_spef.py] \
            $::work/$name.spef $::work/${name}_$corner.spef --capacitance $factor
        read_spef -corner $corner $::work/${name}_$corner.spef
    }
    set figures [slack_figures]
    dict set figures slews [sta::max_slew_violation_count]
    dict set figures capacitances [sta::max_capacitance_violation_count]
    dict set figures fanouts [sta::max_fanout_violation_count]
    return $figures
}

proc misses {figures} {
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

set routed [extracted_figures routed]
set left [misses $routed]
puts "eco1: after routing the edit: [expr {[llength $left] ? [join $left {, }] : {nothing to repair}}]"

# Repair touches only the new cells and nets. It aims past the extraction's spread, as the
# release's own engineering-change stage does.
if {[llength $left]} {
    repair_routed_timing -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
        -extract_args [list -ext_model_file $rules]
}
# the added cells, for the record and the picture
set release_names [lsort [lmap inst $release_cells { $inst getName }]]
set cell_list [open $reports/eco1_cells.txt w]
set added 0
foreach inst [$block getInsts] {
    if {[lsearch -sorted -exact $release_names [$inst getName]] < 0} {
        puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $cell_list

filler_placement $filler_cells
connect_supplies
check_placement
detailed_route -output_drc $reports/eco1_fill_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
detailed_route -check_only -output_drc $reports/eco1_drc_final.rpt
set file [open $reports/eco1_drc_final.rpt]
set drc [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]

# The release's cells go back to their own status and dont_touch.
dict for {inst status} $release_status {
    $inst setPlacementStatus $status
}
foreach inst $touchable {
    $inst setDoNotTouch 0
}

# The database is written ahead of the last extraction, as in the final stage.
save_stage eco

set after [extracted_figures after]
report_checks -path_delay max -corner slow -through [get_pins eco1_slot_moved_cell/X] -format full_clock \
    -fields {slew capacitance fanout} > $reports/eco1_clear_setup.rpt
report_checks -path_delay min -corner fast -through [get_pins eco1_slot_moved_cell/X] -format full_clock \
    -fields {slew capacitance fanout} > $reports/eco1_clear_hold.rpt
set clear_paths [get_pins eco1_slot_moved_cell/X]
set clear_slack {}
foreach {corner kind} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -through $clear_paths] 0]
    dict set clear_slack $corner [get_property $path slack]
}

set record [open $reports/eco1.txt w]
foreach {label value} [list \
    "cells added" $added \
    "setup slow (ns)" [format %.3f [dict get $after slow setup]] \
    "hold slow (ns)" [format %.3f [dict get $after slow hold]] \
    "hold fast (ns)" [format %.3f [dict get $after fast hold]] \
    "clear path setup slow (ns)" [format %.3f [dict get $clear_slack slow]] \
    "clear path hold fast (ns)" [format %.3f [dict get $clear_slack fast]] \
    slews [dict get $after slews] capacitances [dict get $after capacitances] fanouts [dict get $after fanouts] \
    "router violations" $drc "antenna nets" $antennas] {
    puts $record [format "%-28s %12s" $label $value]
    puts [format "eco1: %-28s %12s" $label $value]
}
close $record
set still [misses $after]
if {[llength $still] || $drc || $antennas} {
    error "eco1: left [join [concat $still [list "$drc router violations" "$antennas antenna nets"]] {, }]"
}
stage_done [format "%d cells added, setup %.3f ns, hold %.3f ns" $added [dict get $after slow setup] \
    [tcl::mathfunc::min [dict get $after slow hold] [dict get $after fast hold]]]
