# Faults planted to show that each own check of release 1.1 fails on a bad input

# Each fault damages the patched copy or a built file of release 1.1 in the sign-off's copy, and
# runs the check with ECO=eco1. Every built prerequisite of a target is passed to make with -o, so
# that nothing is rebuilt from the copy's stamps.

# four-state check of the patched RTL, with win_done unreset in the copy
[[fault]]
name = "patched_unreset_win_done"
build = "patch -p1 -d build/eco1/tree < tests/faults/unreset_win_done.patch"
command = "make ECO=eco1 xcheck"
says = "CHECK xcheck FAIL"

# final-pass latency of the patched RTL, two cycles more on the cancelled output
[[fault]]
name = "patched_late_cancel_output"
build = "patch -p1 -d build/eco1/tree < tests/faults/late_cancel_output.patch"
command = "make ECO=eco1 latency"
says = "CHECK latency FAIL 6 cycles"

# Clock-gate share of the change's netlist, with the root gate and the estimator's gates replaced
# by buffers. The estimator's registers stay behind the root gate while it is there.
[[fault]]
name = "eco1_bypassed_estimator_gates"
build = "python3 tests/faults/damage_netlist.py build/eco1/flow/final.v bypass --unit u_clock --unit u_estimate"
command = "make ECO=eco1 -o build/eco1/flow/final.v gated-flops GATED_NETLIST=build/eco1/flow/final.v"
says = "CHECK gated-flops FAIL"
needs = ["build/eco1/flow/final.v"]

# idle power of the change's layout, with the root gate held open
[[fault]]
name = "eco1_open_root_gate"
build = "python3 tests/faults/damage_netlist.py build/eco1/flow/final.v tie --instance u_clock.u_root_gate.u_cell --pin GATE --value \"1'b1\""
command = "make ECO=eco1 idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL"
needs = ["build/eco1/flow/final.v", "build/eco1/flow/final.def"]
release = true

# scan shift through the change's netlist, with the scan input of a filter state register tied low
[[fault]]
name = "eco1_cut_scan_link"
build = "python3 tests/faults/damage_netlist.py build/eco1/flow/final.v tie --instance 'u_estimate.state_i[3][0]$_DFFE_PN0P_' --pin SCD --value \"1'b0\""
command = "make ECO=eco1 -o build/eco1/flow/final.v -o build/eco1/flow/scan_lengths.mem scan-shift"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/eco1/flow/final.v", "build/eco1/flow/scan_lengths.mem"]

# floorplan and scan check of the change's layout, with an output pin 20 um inside the north edge
[[fault]]
name = "eco1_pin_off_edge"
build = "python3 tests/faults/move_pin.py build/eco1/flow/final.def win_done --dy -20"
command = "make ECO=eco1 -o build/eco1/flow/final.def check-floorplan"
says = "FAIL pin win_done: north edge"
needs = ["build/flow/floorplan.def", "build/eco1/flow/final.def"]

# layout views of release 1.1.1 against release 1.1's, with a line added to the abstract
[[fault]]
name = "eco1_layout_changed"
build = "echo '# changed' >> build/eco1/handoff/attock_pic.lef"
command = "make ECO=eco1 -o build/eco1/handoff/manifest.json check-layout-unchanged"
says = "CHECK layout-unchanged FAIL"
needs = ["build/eco1/handoff/manifest.json", "build/eco1/handoff/attock_pic.gds", "build/eco1/handoff/attock_pic.v",
         "build/eco1/handoff/attock_pic_slow_1p08V_125C.spef", "build/eco1/handoff/attock_pic_typ_1p20V_25C.spef",
         "build/eco1/handoff/attock_pic_fast_1p32V_m40C.spef"]
