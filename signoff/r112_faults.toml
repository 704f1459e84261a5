# Faults planted to show that each own check of release 1.1.2 fails on a bad input

# Each fault damages the copy of the sources in build/r112/tree or a built file of release 1.1.2, and
# runs the check with make inside that copy, whose build folder is build/r112. Paths on the command
# line are the copy's own, and paths in needs are the project's. Every built prerequisite of a
# target is passed to make with -o, so that nothing is rebuilt from the copy's stamps. No fault
# makes the copy of the sources through make r112-tree, which writes it again whenever the project's
# files differ from those it was written from and would take the damage with it.

# four-state check of the mended RTL, with win_done unreset in the copy
[[fault]]
name = "r112_unreset_win_done"
build = "patch -p1 -d build/r112/tree < tests/faults/unreset_win_done.patch"
command = "make -C build/r112/tree xcheck"
says = "CHECK xcheck FAIL"

# final-pass latency of the mended RTL, two cycles more on the cancelled output
[[fault]]
name = "r112_late_cancel_output"
build = "patch -p1 -d build/r112/tree < tests/faults/late_cancel_output.patch"
command = "make -C build/r112/tree latency"
says = "CHECK latency FAIL 6 cycles"

# Four-state check of the routed netlist, with the reset of the last register of chain 0 held off.
# That register then holds an unknown value after reset, which scan_out[0] shows.
[[fault]]
name = "r112_unreset_chain_end"
build = "python3 tests/faults/damage_netlist.py build/r112/flow/final.v tie --instance 'u_regs.shadow_delay[6][0]$_DFFE_PN0P_' --pin RESET_B --value \"1'b1\""
command = "make -C build/r112/tree -o build/flow/final.v xcheck-netlist XCHECK_NETLIST=build/flow/final.v"
says = "CHECK xcheck FAIL"
needs = ["build/r112/flow/final.v"]

# scan shift through the routed netlist, with one link of a chain tied low
[[fault]]
name = "r112_cut_scan_link"
build = "python3 tests/faults/damage_netlist.py build/r112/flow/final.v tie --instance 'u_pass.win_done$_DFF_PN0_' --pin SCD --value \"1'b0\""
command = "make -C build/r112/tree -o build/flow/final.v -o build/flow/scan_lengths.mem scan-shift SCAN_NETLIST=build/flow/final.v"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/r112/flow/final.v", "build/r112/flow/scan_lengths.mem"]

# clock-gate share of the routed netlist, with the root gate and the gates of one lane replaced by buffers
[[fault]]
name = "r112_bypassed_clock_gates"
build = "python3 tests/faults/damage_netlist.py build/r112/flow/final.v bypass --unit u_clock --unit 'u_lane[0]'"
command = "make -C build/r112/tree -o build/flow/final.v gated-flops GATED_NETLIST=build/flow/final.v"
says = "CHECK gated-flops FAIL"
needs = ["build/r112/flow/final.v"]

# idle power of the routed layout, with the root gate held open
[[fault]]
name = "r112_open_root_gate"
build = "python3 tests/faults/damage_netlist.py build/r112/flow/final.v tie --instance u_clock.u_root_gate.u_cell --pin GATE --value \"1'b1\""
command = "make -C build/r112/tree idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL"
needs = ["build/r112/flow/final.v", "build/r112/flow/final.def"]
release = true

# floorplan and scan check, with an output pin 20 um inside the north edge
[[fault]]
name = "r112_pin_off_edge"
build = "python3 tests/faults/move_pin.py build/r112/flow/place.def win_done --dy -20"
command = "make -C build/r112/tree -o build/flow/place.odb -o build/flow/scan_stitch.odb check-floorplan"
says = "FAIL pin win_done: north edge"
needs = ["build/r112/flow/floorplan.def", "build/r112/flow/place.def", "build/r112/flow/scan_stitch.def"]

# Final stage's clock targets, with 2 pF more on the first leaf net of the compute clock. The final
# stage runs again from the ECO stage's database, which is passed to make as it stands.
[[fault]]
name = "r112_late_clock_leaf"
build = "patch -p1 -d build/r112/tree < tests/faults/late_clock_leaf.patch"
command = "make -C build/r112/tree -o build/flow/eco.odb -o build/flow/eco.hash build/flow/final.odb"
says = "clk spread"
needs = ["build/r112/flow/eco.odb", "build/r112/flow/eco.hash"]

# Top-level testbench of release 1.1.2 against release 1.1's, with the bench's default clock period
# in the copy changed
[[fault]]
name = "r112_bench_period_changed"
build = "sed -i 's/^real period_ns = 8.477;/real period_ns = 8.4;/' build/r112/tree/tb/attock_tb_compute.svh"
command = "make -o build/r112/tree/design.json -o build/eco1/tree/design.json check-r112-bench"
says = "same_bench: tb/attock_tb_compute.svh: differs"
