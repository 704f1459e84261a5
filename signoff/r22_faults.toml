# Faults planted to show that each own check of release 2.2 fails on a bad input

# Each fault damages the copy of the sources in build/r22/tree or a built file of release 2.2, and
# runs the check with make inside that copy, whose build folder is build/r22. Paths on the command
# line are the copy's own, and paths in needs are the project's. Every built prerequisite of a
# target is passed to make with -o, so that nothing is rebuilt from the copy's stamps. No fault
# makes the copy of the sources through make r22-tree, which writes it again whenever the project's
# files differ from those it was written from and would take the damage with it.

# four-state check of release 2.2's RTL, with win_done unreset in the copy
[[fault]]
name = "r22_unreset_win_done"
build = "patch -p1 -d build/r22/tree < tests/faults/unreset_win_done.patch"
command = "make -C build/r22/tree xcheck"
says = "CHECK xcheck FAIL"

# final-pass latency of release 2.2's RTL, two cycles more on the cancelled output
[[fault]]
name = "r22_late_cancel_output"
build = "patch -p1 -d build/r22/tree < tests/faults/late_cancel_output.patch"
command = "make -C build/r22/tree latency"
says = "CHECK latency FAIL 6 cycles"

# Four-state check of the routed netlist, with the reset of the last register of chain 0 held off.
# That register then holds an unknown value after reset, which scan_out[0] shows.
[[fault]]
name = "r22_unreset_chain_end"
build = "python3 tests/faults/damage_netlist.py build/r22/flow/final.v tie --instance 'u_regs.shadow_offset[7][0]$_DFFE_PN0P_' --pin RESET_B --value \"1'b1\""
command = "make -C build/r22/tree -o build/flow/final.v xcheck-netlist XCHECK_NETLIST=build/flow/final.v"
says = "CHECK xcheck FAIL"
needs = ["build/r22/flow/final.v"]

# scan shift through the routed netlist, with one link of a chain tied low
[[fault]]
name = "r22_cut_scan_link"
build = "python3 tests/faults/damage_netlist.py build/r22/flow/final.v tie --instance 'u_pass.win_done$_DFF_PN0_' --pin SCD --value \"1'b0\""
command = "make -C build/r22/tree -o build/flow/final.v -o build/flow/scan_lengths.mem scan-shift SCAN_NETLIST=build/flow/final.v"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/r22/flow/final.v", "build/r22/flow/scan_lengths.mem"]

# clock-gate share of the routed netlist, with the root gate and the gates of one lane replaced by buffers
[[fault]]
name = "r22_bypassed_clock_gates"
build = "python3 tests/faults/damage_netlist.py build/r22/flow/final.v bypass --unit u_clock --unit 'u_lane[0]'"
command = "make -C build/r22/tree -o build/flow/final.v gated-flops GATED_NETLIST=build/flow/final.v"
says = "CHECK gated-flops FAIL"
needs = ["build/r22/flow/final.v"]

# idle power of the routed layout, with the root gate held open
[[fault]]
name = "r22_open_root_gate"
build = "python3 tests/faults/damage_netlist.py build/r22/flow/final.v tie --instance u_clock.u_root_gate.u_cell --pin GATE --value \"1'b1\""
command = "make -C build/r22/tree idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL"
needs = ["build/r22/flow/final.v", "build/r22/flow/final.def"]
release = true

# floorplan and scan check, with an output pin 20 um inside the north edge
[[fault]]
name = "r22_pin_off_edge"
build = "python3 tests/faults/move_pin.py build/r22/flow/place.def win_done --dy -20"
command = "make -C build/r22/tree -o build/flow/place.odb -o build/flow/scan_stitch.odb check-floorplan"
says = "FAIL pin win_done: north edge"
needs = ["build/r22/flow/floorplan.def", "build/r22/flow/place.def", "build/r22/flow/scan_stitch.def"]

# Macro clock leads on sign-off's slow-corner parasitics, with the wire from the last clock
# inverter to the first chip-buffer macro a thousand times as resistive, so that the macro's clock
# comes late and its lead falls below the window. The file is the one that make extracts with a
# parasitics-only sign-off run before the whole one starts.
[[fault]]
name = "r22_slow_macro_clock"
build = "python3 tests/faults/scale_net.py build/r22/parasitics/slow_1p08V_125C.spef u_capture_u_ram0_u_macro_clock --factor 1000"
command = "make -C build/r22/tree -o build/flow/final.odb macro-leads SLOW_SPEF=build/parasitics/slow_1p08V_125C.spef"
says = "slow_1p08V_125C.spef: u_capture.u_ram0.u_macro/A_CLK"
needs = ["build/r22/flow/final.odb", "build/r22/parasitics/slow_1p08V_125C.spef"]

# Top-level testbench of release 2.2 against release 1.1's, with the bench's default clock
# period in the copy set to 7.266 ns
[[fault]]
name = "r22_bench_period_changed"
build = "sed -i 's/^real period_ns = 8.477;/real period_ns = 7.266;/' build/r22/tree/tb/attock_tb_compute.svh"
command = "make -o build/r22/tree/design.json -o build/eco1/tree/design.json check-r22-bench"
says = "same_bench: tb/attock_tb_compute.svh: differs"

# Lane unit bench of idle passes (DR-26), with the shaping and product stages loading on their own
# active bit in the copy
[[fault]]
name = "r22_stage_own_active_bit"
build = "patch -p1 -d build/r22/tree < tests/faults/stage_own_active_bit.patch"
command = "make -C build/r22/tree unit-regen_lane_idle_tb"
says = "regen_lane_idle_tb exited with status 1"

# proof of the product stage against release 2.0's arithmetic, with the real component cut to
# 21 bits in the copy
[[fault]]
name = "r22_product_cut"
build = "patch -p1 -d build/r22/tree < tests/faults/product_cut_21_bits.patch"
command = "make -C build/r22/tree product-equivalence"
says = "CHECK product-equivalence FAIL"

# Reach of the spare islands in the routed layout, with the island at the ring's west end taken out
# of the copy's final DEF, cells and tie nets
[[fault]]
name = "r22_spare_island_dropped"
build = "python3 build/r22/tree/tests/faults/drop_island.py build/r22/flow/final.def spare_38"
command = "make -C build/r22/tree -o build/flow/final.odb spare-map"
says = "CHECK spare-reach FAIL 0 island faults, 11 kinds beyond 300 um"
needs = ["build/r22/flow/final.def"]
