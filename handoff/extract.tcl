# Abstract, netlist and nominal parasitics of the routed attock_pic
source [file join [file dirname [info script]] layout.tcl]
set out $::env(HANDOFF_DIR)

# Every layer in use is closed over the whole die. abstract.py then cuts the pins out, so that
# Metal1 to Metal5 stay closed but for the signal pins, TopMetal1 but for the supply straps, and
# TopMetal2 stays free.
write_abstract_lef -bloat_occupied_layers $out/work/abstract.lef
write_verilog $out/attock_pic.v

# This DEF is compared with the flow's, whose GDS is handed off, to catch a database that
# changed under the hand-off.
write_def $out/work/attock_pic.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/work/nominal.spef
