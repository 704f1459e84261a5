# Global placement of attock_pic at the slow corner
source [file join [file dirname [info script]] setup.tcl]
load_stage power_grid
read_constraints
require_constrained
set_routing_layers -signal $signal_layers

# The root clock gate stands in the first row beside the clk pin, so the trunk starts at the
# pin and every branch below the gate is balanced from there.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend root_gates [$iterm getInst]
    }
}
if {[llength $root_gates] != 1} { error "expected one clock gate on clk, found [llength $root_gates]" }
set root_gate [lindex $root_gates 0]
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set gate_width [[$root_gate getMaster] getWidth]
set site [expr {round($site_width * $units)}]
set gate_x [expr {[$core xMin] + (($pin_x - $gate_width / 2 - [$core xMin]) / $site) * $site}]
place_inst -name [$root_gate getName] -location [list [expr {double($gate_x) / $units}] \
    [expr {double([$core yMin]) / $units}]] -status FIRM
puts [format "place: root gate %s at %.2f %.2f, clk pin at %.2f" [$root_gate getName] \
    [expr {double($gate_x) / $units}] [expr {double([$core yMin]) / $units}] [expr {double($pin_x) / $units}]]

# a buffer at every switching port, then cells by timing
buffer_ports
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design

# legal sites, clear of the macro halos, and the limits again on the legal wires
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports [file join $flow_dir reports]
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew capacitance fanout} \
    > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
set worst [sta::worst_slack -max]
puts [format "place: worst setup slack %.3f ns against a goal of %.3f ns" $worst $wns_goal]
connect_supplies
stage_done [format "worst setup slack %.3f ns" $worst]

save_stage place
