# Global placement of attock_pic at the slow corner
source [file join [file dirname [info script]] setup.tcl]
load_stage power_grid
read_constraints
require_constrained
set_routing_layers -signal $signal_layers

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
stage_done [format "worst setup slack %.3f ns" $worst]

save_stage place
