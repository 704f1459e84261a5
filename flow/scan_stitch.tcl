# Scan chains of attock_pic, stitched by placement
source [file join [file dirname [info script]] setup.tcl]
load_stage place
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_cells [dict values $scan_twins]

# Clock port and edge of a register, traced back from its clock pin through buffers, inverters
# and clock gates.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
            }
        }
        set driver {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} { set driver [$load getInst] }
        }
        if {$driver eq ""} { return {} }
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $cell]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $cell]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$cell eq $::clock_gate_cell} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# A register whose output feeds one register's data input and nothing else may be the first
# stage of a synchronizer, and a chain must not end there. Its own scan input does not count.
proc feeds_one_register {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
        lappend loads $iterm
    }
    if {[[[$inst findITerm Q] getNet] getBTerms] ne ""} { return 0 }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# registers by clock domain and edge
set domains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { error "scan flop [$inst getName] has no clock from a port" }
    lassign $source port edge
    lassign [centre $inst] x y
    dict lappend domains $port [list $inst $edge $x $y]
}
if {[lsort [dict keys $domains]] ne {clk ring_in_clk}} {
    error "scan flops on clocks [dict keys $domains], expected clk and ring_in_clk"
}

# Orders registers along a U: up the western half in bands of rows, each band taken in turns of
# direction, and down the eastern half, so that a chain starts and ends at the south edge.
set ::band [expr {round($scan_band_rows * $row_height * $units)}]
proc serpentine {registers upward} {
    set keyed {}
    foreach register $registers {
        lassign $register inst edge x y
        set row [expr {$y / $::band}]
        set turn [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $turn $register]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lindex $item 2
    }]
}
proc u_order {registers} {
    set sorted [lsort -integer -index 2 $registers]
    set half [expr {([llength $sorted] + 1) / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]
}

# Falling-edge registers lead a chain, so that it changes edge once, from falling to rising, and
# shifts one bit a cycle without a lockup latch.
proc by_edge {registers} {
    set falling [lsearch -all -inline -index 1 $registers fall]
    set rising [lsearch -all -inline -index 1 $registers rise]
    concat [u_order $falling] [u_order $rising]
}

# Seven compute chains on strips of equal count from west to east, the ring chain on its own.
set compute [lsort -integer -index 2 [dict get $domains clk]]
set count [llength $compute]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    set first [expr {$chain * $count / $compute_chains}]
    set last [expr {($chain + 1) * $count / $compute_chains - 1}]
    lappend chains [by_edge [lrange $compute $first $last]]
}
lappend chains [by_edge [dict get $domains ring_in_clk]]
if {[llength $chains] != $scan_chains} { error "[llength $chains] chains made, $scan_chains ports" }

# The last register of a chain drives scan_out. Where it could be a synchronizer's first stage,
# the nearest earlier register of the same edge that cannot takes its place.
set ordered {}
foreach registers $chains {
    set tail [lindex $registers end]
    if {[feeds_one_register [lindex $tail 0]]} {
        set edge [lindex $tail 1]
        for {set index [expr {[llength $registers] - 2}]} {$index >= 0} {incr index -1} {
            set register [lindex $registers $index]
            if {[lindex $register 1] eq $edge && ![feeds_one_register [lindex $register 0]]} break
        }
        if {$index < 0} { error "no register can end the chain of [[lindex $tail 0] getName]" }
        set registers [concat [lreplace $registers $index $index] [list [lindex $registers $index]]]
    }
    lappend ordered $registers
}

# Puts a buffer between a scan port and the chain, at the pin, and returns the buffer. Once it is
# wired it is marked dont_touch, because timing repair would otherwise take it out as it did the
# buffer of scan_in[7] in run 07, and sign-off wants a buffer at every switching port.
proc port_buffer {port name} {
    set bterm [$::block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Every chain from scan_in[k] to scan_out[k]. The ports came from synthesis with scan_out tied
# low and scan_in open, and each gets a buffer of its own.
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set registers [lindex $ordered $chain]

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$input_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input_port connect $port_net
    }
    set buffer [port_buffer "scan_in\[$chain\]" "scan_in${chain}_buffer"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in${chain}_chain"]
    [$buffer findITerm X] connect $previous
    $buffer setDoNotTouch 1

    set last_edge fall
    foreach register $registers {
        lassign $register inst edge
        if {$last_edge eq "rise" && $edge eq "fall"} { error "chain $chain turns from rising to falling edge" }
        set last_edge $edge
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$output_port getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
            error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [port_buffer "scan_out\[$chain\]" "scan_out${chain}_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setDoNotTouch 1

    set first [lindex $registers 0 0]
    set last [lindex $registers end 0]
    set falling [llength [lsearch -all -index 1 $registers fall]]
    lappend summary [list $chain [lindex {clk ring_in_clk} [expr {$chain >= $compute_chains}]] \
        [llength $registers] $falling [$first getName] [$last getName]]
}

# every scan flop on exactly one chain
set stitched 0
foreach registers $ordered { incr stitched [llength $registers] }
set total 0
dict for {port registers} $domains { incr total [llength $registers] }
if {$stitched != $total} { error "$stitched of $total scan flops stitched" }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    set scan_net [[$inst findITerm SCD] getNet]
    if {$scan_net eq [[$inst findITerm Q] getNet]} { error "[$inst getName] still shifts into itself" }
}

# chain list for the shift simulation and the records
set file [open $flow_dir/scan_chains.txt w]
puts $file "# chain clock length falling first last"
foreach line $summary {
    puts $file [join $line " "]
    lassign $line chain clock length falling first last
    puts [format "scan: chain %d on %s, %d flops (%d on the falling edge), %s to %s" \
        $chain $clock $length $falling $first $last]
}
close $file
set file [open $flow_dir/scan_lengths.mem w]
foreach line $summary { puts $file [format %x [lindex $line 2]] }
close $file

# The new port buffers and the long links between strips get their drivers and buffers, and
# scan_en keeps the tree that placement gave it.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [llength [$enable_net getITerms]]
puts "scan: scan_en drives $enable_loads pins at the port"
if {$enable_loads > 8} { error "scan_en drives $enable_loads pins with no buffer tree" }
connect_supplies
stage_done "[llength $ordered] chains of [join [lmap line $summary { lindex $line 2 }] {, }] flops"

save_stage scan_stitch
