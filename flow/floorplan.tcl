# Outline, macros and pins of attock_pic
source [file join [file dirname [info script]] setup.tcl]
load_stage netlist
read_constraints
require_constrained

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }
proc on_grid {value pitch {origin 0.0}} { expr {$origin + round(($value - $origin) / $pitch) * $pitch} }
proc below_grid {value pitch {origin 0.0}} { expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch} }

# cell and macro area from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline: the die is exactly twice as wide as it is high, and the core inside it, on whole
# rows and sites, holds cells and macros at the target utilization. The floorplan puts the core's
# corner on the row and site grid from the die's origin, so the bottom and left margins are
# rounded up to it, and the die grows in steps of the manufacturing grid until the core is large
# enough.
set needed [expr {($cell_area + $macro_area) / $target_utilization}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set die_height [on_grid [expr {sqrt($needed / $aspect_ratio)}] 0.005]
while 1 {
    set die_width [expr {$aspect_ratio * $die_height}]
    set sites [expr {int(floor(($die_width - $core_x0 - $core_margin) / $site_width + 1e-9))}]
    set rows [expr {int(floor(($die_height - $core_y0 - $core_margin) / $row_height + 1e-9))}]
    set core_x1 [expr {$core_x0 + $sites * $site_width}]
    set core_y1 [expr {$core_y0 + $rows * $row_height}]
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    if {$core_area >= $needed} break
    set die_height [expr {$die_height + 0.005}]
}
puts [format "outline: cells %.0f um2 + macros %.0f um2 = %.0f um2, over %.2f needs a core of %.0f um2" \
    $cell_area $macro_area [expr {$cell_area + $macro_area}] $target_utilization $needed]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um (%d rows of %d sites), %.1f%% filled" \
    $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Tracks on Metal1 to Metal5 follow the sites in x and the rows in y, because the kit's own
# pitches miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by name
set sum_macros {}
set buffer_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_sum\[(\d)\]\.u_ram\.u_macro$} $name -> quarter]} {
        dict set sum_macros $quarter $inst
    } elseif {[regexp {^u_capture\.u_ram(\d)\.u_macro$} $name -> half]} {
        dict set buffer_macros $half $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[lsort [dict keys $sum_macros]] ne {0 1 2 3} || [lsort [dict keys $buffer_macros]] ne {0 1}} {
    error "expected sum macros 0 to 3 and chip-buffer macros 0 and 1, found [dict keys $sum_macros] and [dict keys $buffer_macros]"
}
proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Sum macros sit in the corners with their pin edge towards the centre band. The kit's macros
# have every pin on the bottom edge, so the north pair stays R0 and the south pair is mirrored.
set sum_master [[dict get $sum_macros 0] getMaster]
set sum_width [microns [$sum_master getWidth]]
set sum_height [microns [$sum_master getHeight]]
set north_y [below_grid [expr {$core_y1 - $sum_height}] $row_height $core_y0]
set east_x [below_grid [expr {$core_x1 - $sum_width}] $site_width $core_x0]
place_block [dict get $sum_macros 0] $core_x0 $north_y R0
place_block [dict get $sum_macros 1] $east_x $north_y R0
place_block [dict get $sum_macros 2] $core_x0 $core_y0 MX
place_block [dict get $sum_macros 3] $east_x $core_y0 MX

# The chip-buffer pair stands at the north middle, the upper macro facing down and the lower one
# mirrored to face up, across a channel for the capture and read registers. The channel is as
# deep as those registers need at the channel density, plus a halo on each side.
set buffer_master [[dict get $buffer_macros 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set capture_area 0.0
foreach inst [$block getInsts] {
    if {[string match u_capture.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set capture_area [expr {$capture_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set channel_rows [expr {int(ceil($capture_area / ($channel_density * $buffer_width) / $row_height))}]
set channel [expr {$channel_rows * $row_height + 2 * $macro_halo}]
puts [format "chip-buffer channel: %.0f um2 of capture cells at %.2f density over %.1f um take %d rows, channel %.2f um" \
    $capture_area $channel_density $buffer_width $channel_rows $channel]
set buffer_x [below_grid [expr {($core_x0 + $core_x1 - $buffer_width) / 2}] $site_width $core_x0]
set upper_y [below_grid [expr {$core_y1 - $buffer_height}] $row_height $core_y0]
set lower_y [below_grid [expr {$upper_y - $channel - $buffer_height}] $row_height $core_y0]
place_block [dict get $buffer_macros 0] $buffer_x $upper_y R0
place_block [dict get $buffer_macros 1] $buffer_x $lower_y MX
check_macros

# Rows and keep-outs. The channel gets no partial blockage: the detailed placer treats one as a
# full blockage, and the capture registers then crowd the channel's mouths.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Places ports in a row along an edge, from a start in microns, one pitch apart.
proc place_row {ports layer edge start pitch} {
    set position $start
    foreach port $ports {
        switch $edge {
            north { set location [list $position $::die_height] }
            south { set location [list $position 0] }
            west { set location [list 0 $position] }
            east { set location [list $::die_width $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# North: the sample input west of the chip-buffer stack, the cancelled output and the strobes east
# of it, each row centred in its gap between macros.
set sample_ports [concat [bits s_axis_tdata 16] s_axis_tvalid s_axis_tlast s_axis_tready]
set output_ports [concat [bits m_axis_tdata 16] m_axis_tvalid m_axis_tlast m_axis_tready win_start win_done]
set west_gap [list [expr {$core_x0 + $sum_width + $macro_halo}] [expr {$buffer_x - $macro_halo}]]
set east_gap [list [expr {$buffer_x + $buffer_width + $macro_halo}] [expr {$east_x - $macro_halo}]]
foreach {ports gap} [list $sample_ports $west_gap $output_ports $east_gap] {
    lassign $gap gap_x0 gap_x1
    set span [expr {([llength $ports] - 1) * $pin_pitch_x}]
    if {$span > $gap_x1 - $gap_x0} { error "north pins need $span um, the gap has [expr {$gap_x1 - $gap_x0}]" }
    set start [on_grid [expr {($gap_x0 + $gap_x1 - $span) / 2}] $track_pitch_x]
    place_row $ports $pin_layer_vertical north $start $pin_pitch_x
}

# South: clk at the middle, with the finger link and scan inputs to its west and the resets, test
# controls and scan outputs to its east.
set middle_x [on_grid [expr {$die_width / 2}] $track_pitch_x]
set west_ports [concat [bits scan_in 8] [bits fl_data 32] fl_valid fl_ready]
set east_ports [concat rst_n ring_rst_n test_mode scan_en [bits scan_out 8]]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle_x 0] -force_to_die_boundary
place_row $west_ports $pin_layer_vertical south [expr {$middle_x - [llength $west_ports] * $pin_pitch_x - $pin_pitch_x}] $pin_pitch_x
place_row $east_ports $pin_layer_vertical south [expr {$middle_x + 2 * $pin_pitch_x}] $pin_pitch_x

# West and east: the ring crosses the centre band, and each output sits at exactly the height of
# its input so that neighbours join by abutment.
set ring_inputs [concat [bits ring_in_data 8] ring_in_frame ring_in_clk]
set ring_outputs [concat [bits ring_out_data 8] ring_out_frame ring_out_clk]
set band_middle [expr {($core_y0 + $sum_height + $core_y1 - $sum_height) / 2}]
set ring_start [on_grid [expr {$band_middle - ([llength $ring_inputs] - 1) * $pin_pitch_y / 2}] $track_pitch_y]
place_row $ring_inputs $pin_layer_horizontal west $ring_start $pin_pitch_y
place_row $ring_outputs $pin_layer_horizontal east $ring_start $pin_pitch_y

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}
stage_done "outline, macros, keep-outs and ports placed"

save_stage floorplan
