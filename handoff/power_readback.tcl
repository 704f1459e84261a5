# Power that the timer reads from an annotated model, for one instance clocked as in the block
set work $::env(WORK)
file mkdir $work

read_liberty $::env(MODEL)

set netlist [open $work/power_readback.v w]
puts $netlist "module power_readback (clk, ring_in_clk);"
puts $netlist "  input clk;"
puts $netlist "  input ring_in_clk;"
puts $netlist "  attock_pic u_block (.clk(clk), .ring_in_clk(ring_in_clk));"
puts $netlist "endmodule"
close $netlist
read_verilog $work/power_readback.v
link_design power_readback

# Internal power and leakage of the instance, from the timer's own report. The switching power
# of the two input nets belongs to the chip's drivers and is left out.
proc instance_power {report} {
    report_power -digits 8 -instances [get_cells u_block] > $report
    set stream [open $report]
    set text [read $stream]
    close $stream
    set number {([-+0-9.eE]+)}
    if {![regexp -line "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+u_block\\s*$" $text -> internal switching leakage total]} {
        error "no row for u_block in $report"
    }
    return [list $internal $leakage]
}

# compute clock alone, the ring clock held still
create_clock -name clk -period $::env(CLK_PERIOD) [get_ports clk]
set_power_activity -input_ports [get_ports ring_in_clk] -density 0 -duty 0.5
lassign [instance_power $work/clk.rpt] clk_internal leakage

# both clocks
create_clock -name ring_clk -period $::env(RING_PERIOD) [get_ports ring_in_clk]
lassign [instance_power $work/both.rpt] both_internal both_leakage

set result [open $::env(RESULT) w]
puts $result "leakage $leakage"
puts $result "clk $clk_internal"
puts $result "ring [expr {$both_internal - $clk_internal}]"
puts $result "total [expr {$both_internal + $both_leakage}]"
close $result
puts "readback: internal power [format %.6g $clk_internal] W on clk, [format %.6g $both_internal] W with both clocks, leakage [format %.6g $leakage] W"
