# Faults planted to show that each own check of release 2.2.2 fails on a bad input

# Each fault damages the copy of the sources in build/r222/tree or a built file of release 2.2.2, and
# runs the check with make inside that copy, whose build folder is build/r221. Paths on the command
# line are the copy's own, and paths in needs are the project's. Every built prerequisite of a
# target is passed to make with -o, so that nothing is rebuilt from the copy's stamps. No fault
# makes the copy of the sources through make r222-tree, which writes it again whenever the project's
# files differ from those it was written from and would take the damage with it.

# four-state check of release 2.2.2's RTL, with win_done unreset in the copy
[[fault]]
name = "r222_unreset_win_done"
build = "patch -p1 -d build/r222/tree < tests/faults/unreset_win_done.patch"
command = "make -C build/r222/tree xcheck"
says = "CHECK xcheck FAIL"

# final-pass latency of release 2.2.2's RTL, two cycles more on the cancelled output
[[fault]]
name = "r222_late_cancel_output"
build = "patch -p1 -d build/r222/tree < tests/faults/late_cancel_output.patch"
command = "make -C build/r222/tree latency"
says = "CHECK latency FAIL 6 cycles"

# Four-state check of the routed netlist, with the reset of the last register of chain 0 held off.
# That register then holds an unknown value after reset, which scan_out[0] shows.
[[fault]]
name = "r222_unreset_chain_end"
build = "python3 tests/faults/damage_netlist.py build/r222/flow/final.v tie --instance 'u_regs.shadow_offset[7][0]$_DFFE_PN0P_' --pin RESET_B --value \"1'b1\""
command = "make -C build/r222/tree -o build/flow/final.v xcheck-netlist XCHECK_NETLIST=build/flow/final.v"
says = "CHECK xcheck FAIL"
needs = ["build/r222/flow/final.v"]

# scan shift through the routed netlist, with one link of a chain tied low
[[fault]]
name = "r222_cut_scan_link"
build = "python3 tests/faults/damage_netlist.py build/r222/flow/final.v tie --instance 'u_pass.win_done$_DFF_PN0_' --pin SCD --value \"1'b0\""
command = "make -C build/r222/tree -o build/flow/final.v -o build/flow/scan_lengths.mem scan-shift SCAN_NETLIST=build/flow/final.v"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
needs = ["build/r222/flow/final.v", "build/r222/flow/scan_lengths.mem"]

# clock-gate share of the routed netlist, with the root gate and the gates of one lane replaced by buffers
[[fault]]
name = "r222_bypassed_clock_gates"
build = "python3 tests/faults/damage_netlist.py build/r222/flow/final.v bypass --unit u_clock --unit 'u_lane[0]'"
command = "make -C build/r222/tree -o build/flow/final.v gated-flops GATED_NETLIST=build/flow/final.v"
says = "CHECK gated-flops FAIL"
needs = ["build/r222/flow/final.v"]

# idle power of the routed layout, with the root gate held open
[[fault]]
name = "r222_open_root_gate"
build = "python3 tests/faults/damage_netlist.py build/r222/flow/final.v tie --instance u_clock.u_root_gate.u_cell --pin GATE --value \"1'b1\""
command = "make -C build/r222/tree idle-power POWER_STAGE=final"
says = "CHECK idle-power FAIL"
needs = ["build/r222/flow/final.v", "build/r222/flow/final.def"]
release = true

# floorplan and scan check on the routed DEF, which a metal-only change is held to in place of a
# placement of its own, with an output pin 20 um inside the north edge
[[fault]]
name = "r222_pin_off_edge"
build = "python3 tests/faults/move_pin.py build/r222/flow/final.def win_done --dy -20"
command = "make -C build/r222/tree -o build/flow/final.odb -o build/flow/final.def check-floorplan"
says = "FAIL pin win_done: north edge"
needs = ["build/r22/flow/floorplan.def", "build/r222/flow/final.def"]

# Macro clock leads on sign-off's slow-corner parasitics, with the wire from the last clock
# inverter to the first chip-buffer macro a thousand times as resistive, so that the macro's clock
# comes late and its lead falls below the window. The file is the one that make extracts with a
# parasitics-only sign-off run before the whole one starts.
[[fault]]
name = "r222_slow_macro_clock"
build = "python3 tests/faults/scale_net.py build/r222/parasitics/slow_1p08V_125C.spef u_capture_u_ram0_u_macro_clock --factor 1000"
command = "make -C build/r222/tree -o build/flow/final.odb macro-leads SLOW_SPEF=build/parasitics/slow_1p08V_125C.spef"
says = "slow_1p08V_125C.spef: u_capture.u_ram0.u_macro/A_CLK"
needs = ["build/r222/flow/final.odb", "build/r222/parasitics/slow_1p08V_125C.spef"]

# Lane unit bench of idle passes (DR-26), with the shaping and product stages loading on their own
# active bit in the copy
[[fault]]
name = "r222_stage_own_active_bit"
build = "patch -p1 -d build/r222/tree < tests/faults/stage_own_active_bit.patch"
command = "make -C build/r222/tree unit-regen_lane_idle_tb"
says = "regen_lane_idle_tb exited with status 1"

# proof of the product stage against release 2.0's arithmetic, with the real component cut to
# 21 bits in the copy
[[fault]]
name = "r222_product_cut"
build = "patch -p1 -d build/r222/tree < tests/faults/product_cut_21_bits.patch"
command = "make -C build/r222/tree product-equivalence"
says = "CHECK product-equivalence FAIL"

# Reach of the spare islands in the routed layout, with the island at the ring's west end taken out
# of the copy's final DEF, cells and tie nets
[[fault]]
name = "r222_spare_island_dropped"
build = "python3 build/r222/tree/tests/faults/drop_island.py build/r222/flow/final.def spare_38"
command = "make -C build/r222/tree -o build/flow/final.odb spare-map"
says = "CHECK spare-reach FAIL 0 island faults, 11 kinds beyond 300 um"
needs = ["build/r222/flow/final.def"]

# Chain check of the routed DEF (DR-37), with the used spare flop of chain 0 taken off its chain
# and its scan input tied again
[[fault]]
name = "r222_spare_flop_unstitched"
build = "python3 build/r222/tree/tests/faults/unstitch_spare.py build/r222/flow/final.def spare_08_flop_1"
command = "make -C build/r222/tree -o build/flow/final.odb -o build/flow/final.def check-floorplan"
says = "FAIL chains cover the flops"
needs = ["build/r22/flow/floorplan.def", "build/r222/flow/final.def"]

# Spare map of the routed DEF (DR-38), with a spare inverter that the change left tied named in the
# list of spare cells in use
[[fault]]
name = "r222_stale_used_spare"
build = "python3 build/r222/tree/tests/faults/stale_spare.py build/r222/flow/eco2_used.txt spare_09_inv_0"
command = "make -C build/r222/tree -o build/flow/final.odb spare-map"
says = "is listed as used, but is still tied"
needs = ["build/r222/flow/final.def", "build/r222/flow/eco2_used.txt"]

# Wire check of the ECO stage, with a Metal5 wire of a net outside the change lengthened by 0.42 um
# in the checked DEF
[[fault]]
name = "r222_held_wire_moved"
build = """sed -i '0,/NEW Metal5 ( 997920 483000 ) ( \\* 483840 )/s//NEW Metal5 ( 997920 483000 ) ( * 484260 )/' \
    build/r222/flow/eco2/checked.def"""
command = """python3 build/r222/tree/scripts/eco2_wires.py build/r221/flow/final.def build/r222/flow/eco2/checked.def \
    --changed build/r222/flow/eco2/changed_nets.txt --layers build/r222/flow/eco2/fault_layers.txt"""
says = "net _0001_ is outside the change"
needs = ["build/r221/flow/final.def", "build/r222/flow/eco2/checked.def", "build/r222/flow/eco2/changed_nets.txt"]

# Fill stage's check of kept fill (DR-36), with a Metal5 fill shape of release 2.2.1's fill, which the
# change keeps, put over a Metal4 clock wire of the new layout, and the fill made again. Without the
# fault the fill is up to date and make has nothing to do.
[[fault]]
name = "r222_kept_fill_over_clock"
build = """python3 build/r222/tree/tests/faults/fill_over_clock.py build/r221/flow/fill.gds build/r222/flow/final.def \
    --layout build/r222/flow/final.gds --layer Metal5 --wire-layer Metal4 && rm build/r222/flow/fill.gds"""
command = "make -C build/r222/tree -o build/flow/fill.hash -o build/flow/final.gds fill"
says = "kept fill breaks the clock and macro nets' margins in the new layout"
needs = ["build/r221/flow/fill.gds", "build/r222/flow/final.def", "build/r222/flow/final.gds", "build/r222/flow/fill.gds"]

# Mask list against release 2.2.1's filled GDS, with one Activ fill shape of release 2.2.2's GDS moved
# by 0.5 um
[[fault]]
name = "r222_base_layer_moved"
build = "python3 build/r222/tree/tests/faults/edit_gds.py move build/r222/flow/fill.gds Activ.filler --dx 0.5"
command = "make -C build/r222/tree -o build/flow/fill.gds -o build/flow/fill.hash mask-list"
says = "CHECK mask-list FAIL"
needs = ["build/r221/flow/fill.gds", "build/r222/flow/fill.gds"]

# Final stage's clock targets, with 2 pF more on the first leaf net of the compute clock. The final
# stage runs again from the ECO stage's database, which is passed to make as it stands.
[[fault]]
name = "r222_late_clock_leaf"
build = "patch -p1 -d build/r222/tree < tests/faults/late_clock_leaf.patch"
command = "make -C build/r222/tree -o build/flow/eco.odb -o build/flow/eco.hash build/flow/final.odb"
says = "clk spread"
needs = ["build/r222/flow/eco.odb", "build/r222/flow/eco.hash"]

# The ECO stage's clock targets, with the same load on the leaf in its last step. The stage runs
# again from release 2.2.1's database and the synthesized netlist, which are passed to make as they
# stand, since the stamp of the stage takes in its scripts.
[[fault]]
name = "r222_late_clock_leaf_eco"
build = "patch -p1 -d build/r222/tree < tests/faults/late_clock_leaf_eco.patch"
command = """make -C build/r222/tree -o build/../r221/flow/final.hash -o build/flow/synth.hash -o build/flow/synth.v \
    -o build/../r221/flow/final.odb build/flow/eco.odb"""
says = "clk spread"
needs = ["build/r221/flow/final.hash", "build/r222/flow/synth.hash", "build/r222/flow/synth.v", "build/r221/flow/final.odb",
         "build/r221/flow/final.def", "build/r221/flow/final.v", "build/r221/flow/eco2_used.txt"]
