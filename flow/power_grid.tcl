# Power grid of attock_pic
source [file join [file dirname [info script]] setup.tcl]
load_stage scan_swap

connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 stays
# free for the chip above. The rails join the straps through via stacks where TopMetal1 crosses
# them. A stack as wide as the strap would close every vertical track of Metal2 to Metal5 under
# it, so the stacks are held to two columns of cuts.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
    -offset [expr {$topmetal1_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# The macros' supply pins run upright on Metal4 over their full height. Horizontal Metal5 straps
# cross them and reach up to TopMetal1. The straps stay over the macros: across the core they lie
# parallel to the rails, and the grid builder then finds rails between them that it cannot join.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset [expr {$metal5_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# every net joined to its pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
stage_done "VDD and VSS reach every macro pin and rail"

save_stage power_grid
