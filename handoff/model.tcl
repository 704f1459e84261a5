# Liberty view of attock_pic at one corner, with that corner's cells, macros and parasitics
source [file join [file dirname [info script]] layout.tcl]
set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
read_spef $::env(PARASITICS)

report_checks -path_delay min_max -group_path_count 5 -format end > $out/work/model_$corner.rpt

# clock insertion inside the block, which every arc of the view counts in
foreach clock {clk ring_clk} {
    puts [format "insertion: %s %s, mean register arrival %.3f ns" $corner $clock [mean_clock_arrival $clock]]
}
write_timing_model -library_name attock_pic_$corner -cell_name attock_pic $out/work/attock_pic_$corner.lib
