# Scan flops and clock-gate test enables, ahead of the power grid
source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop becomes its scan twin under its own name. The twin has two more pins, so the cell is
# made anew rather than swapped. Every scan input takes the flop's own output until the chains
# are stitched after placement, and every scan enable takes scan_en.
set swapped {}
foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $scan_twins $from]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $from]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    if {![dict exists $nets Q]} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        [$twin findITerm Q] connect $net
        dict set nets Q $net
    }
    [$twin findITerm SCD] connect [dict get $nets Q]
    [$twin findITerm SCE] connect $scan_enable
    dict incr swapped $from
}
dict for {cell count} $swapped { puts "scan: $count $cell swapped" }

# The value that a tie cell gives a net, through the buffers that synthesis puts after it; empty
# for a net that no tie cell drives.
proc tied_value {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_tielo { return 0 }
            sg13g2_tiehi { return 1 }
            sg13g2_buf_* { return [tied_value [[$inst findITerm A] getNet]] }
        }
    }
    return ""
}

# Synthesis ties the test enable of the gates that it infers low, which would hold their registers
# still during shift. Those enables move to scan_en.
set retied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {[tied_value $net] ne "0"} {
        error "clock gate [$inst getName] has its test enable on [$net getName], which is neither scan_en nor tied low"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr retied
}
puts "scan: $retied inferred clock gates take their test enable from scan_en"

# Synthesis shares one tie cell out through buffers, which would run constant wires across the
# die to the macros' test and mask pins. Every tied pin gets its own tie cell instead.
set tie_buffers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [tied_value [[$inst findITerm A] getNet]] ne ""} {
        lappend tie_buffers $inst
    }
}
if {[llength $tie_buffers]} { remove_buffers $tie_buffers }
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Every register is now a scan flop on scan_en, and every clock gate opens with scan_en.
set scan_cells [dict values $scan_twins]
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set cell [$master getName]
    if {$cell eq $clock_gate_cell} {
        incr gates
        set pin SCE
    } elseif {$cell in $scan_cells} {
        incr flops
        set pin SCE
    } else {
        error "register [$inst getName] is a $cell, which has no scan twin"
    }
    if {[[$inst findITerm $pin] getNet] ne $scan_enable} {
        error "[$inst getName] has its scan enable off scan_en"
    }
}
puts "scan: $flops scan flops and $gates clock gates on scan_en"
stage_done "$flops scan flops and $gates clock gates on scan_en"

read_constraints
require_constrained
save_stage scan_swap
