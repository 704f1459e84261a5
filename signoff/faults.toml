# Faults planted to show that each own check fails on a bad input

# Every built prerequisite of a target is passed to make with -o, because the stage stamps in a
# copy can disagree with its sources and would start synthesis and layout again.

# four-state check of the RTL
[[fault]]
patch = "tests/faults/unreset_win_done.patch"
command = "make xcheck"
says = "CHECK xcheck FAIL"

# final-pass latency, two cycles more on the cancelled output
[[fault]]
patch = "tests/faults/late_cancel_output.patch"
command = "make latency"
says = "CHECK latency FAIL 6 cycles"

# clock-gate share, with the root gate and the gates of one lane replaced by buffers
[[fault]]
name = "bypassed_clock_gates"
build = "python3 tests/faults/damage_netlist.py build/flow/synth.v bypass --unit u_clock --unit 'u_lane[0]'"
command = "make -o build/flow/synth.v gated-flops"
says = "CHECK gated-flops FAIL"
needs = ["build/flow/synth.v"]

# idle power, with the root gate held open
[[fault]]
name = "open_root_gate"
build = "python3 tests/faults/damage_netlist.py build/flow/final.v tie --instance u_clock.u_root_gate.u_cell --pin GATE --value \"1'b1\""
command = "make idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL"
needs = ["build/flow/final.v", "build/flow/final.def"]
release = true

# scan shift, with one link of a chain tied low
[[fault]]
name = "cut_scan_link"
build = "python3 tests/faults/damage_netlist.py build/flow/final.v tie --instance 'u_pass.win_done$_DFF_PN0_' --pin SCD --value \"1'b0\""
command = "make -o build/flow/final.v -o build/flow/scan_lengths.mem scan-shift SCAN_NETLIST=build/flow/final.v"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/flow/final.v", "build/flow/scan_lengths.mem"]

# floorplan and scan check, with an output pin 20 um inside the north edge
[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/move_pin.py build/flow/place.def win_done --dy -20"
command = "make -o build/flow/place.odb -o build/flow/scan_stitch.odb check-floorplan"
says = "FAIL pin win_done: north edge"
needs = ["build/flow/floorplan.def", "build/flow/place.def", "build/flow/scan_stitch.def"]
