# Row of attock_row at one corner, on the Liberty models or on the routed netlists with the SPEF
# of each instance
set_thread_count 4
set kind $::env(VIEW)
set result $::env(RESULT)

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(ROW_NETLIST)
if {$kind eq "netlist"} {
    read_verilog $::env(BLOCK_NETLIST)
    link_design -hier attock_row
} else {
    link_design attock_row
}
set row_instances [lsort [lmap cell [get_cells u_pic*] { get_full_name $cell }]]
if {$kind eq "netlist"} {
    foreach instance $row_instances {
        read_spef -path $instance $::env(PARASITICS)
    }
}
