# Fill and detailed routing of attock_pic
source [file join [file dirname [info script]] setup.tcl]
load_stage global_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
set_routing_layers -signal $signal_layers -clock $signal_layers

# Plain fill cells only, placed ahead of the router so that it sees them. The kit's decap cells
# break the Metal1 spacing rule M1.b.
filler_placement $filler_cells
connect_supplies
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set file [open $reports/route_drc_final.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
report_wire_length -detailed_route -summary
puts "route: $violations router violations, $antennas nets over the antenna ratios"

stage_done "$violations router violations, $antennas antenna nets"

save_stage route
