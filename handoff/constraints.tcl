# Constraints of one mode of attock_pic as timed on the routed block
source [file join [file dirname [info script]] layout.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)

# Budgets that count from the mean clock arrival are written against a register clock pin, so
# the file reads without the sign-off helper that the constraints source.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
read_spef $::env(PARASITICS)
write_sdc -digits 4 $out/attock_pic_$mode.sdc
