# Abstract, netlist and nominal parasitics of the routed attock_pic
source [file join [file dirname [info script]] layout.tcl]
set out $::env(HANDOFF_DIR)

# The abstract keeps every pin and merges the rest of each layer into obstructions, so the
# TopMetal1 supply straps stay pins and TopMetal2 stays free.
write_abstract_lef $out/attock_pic.lef
write_verilog $out/attock_pic.v

# This DEF is compared with the flow's, whose GDS is handed off, to catch a database that
# changed under the hand-off.
write_def $out/work/attock_pic.def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/work/nominal.spef
