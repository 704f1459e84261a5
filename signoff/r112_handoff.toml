# Hand-off views of release 1.1.2 held to the ones rebuilt from its layout, and faults of its hand-off checks

# hand-off folder of make r112-handoff (HANDOFF of the release's copy)
[vars]
handoff = "build/r112/handoff"

# release views in views/1.1.2, copied by make r112-views
[[rebuilt]]
committed = "views/1.1.2/attock_pic.lef"
built = "$handoff/attock_pic.lef"

[[rebuilt]]
committed = "views/1.1.2/attock_pic_slow_1p08V_125C.lib"
built = "$handoff/power/attock_pic_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/1.1.2/attock_pic_typ_1p20V_25C.lib"
built = "$handoff/power/attock_pic_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/1.1.2/attock_pic_fast_1p32V_m40C.lib"
built = "$handoff/power/attock_pic_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/1.1.2/attock_pic_shift_*.lib"
built = "$handoff/attock_pic_shift_*.lib"

# Each fault damages a built view in the copy and runs the check on it with the release's own make,
# inside its copy of the sources. Paths after -C are that copy's, whose build folder is build/r112.
# Every built prerequisite is passed to make with -o, and the results go to a folder of their own,
# so that nothing is rebuilt and no earlier pass stands in for the check.

# abstract, with one east ring pin moved 0.42 um off its west partner and off the layout
[[fault]]
name = "r112_abstract_pin_moved"
build = "python3 build/r112/tree/handoff/alter_view.py pin $handoff/attock_pic.lef 'ring_out_data[1]' --dy 0.42"
command = "make -C build/r112/tree -o build/handoff/attock_pic.lef -o build/handoff/work/attock_pic.def check-lef"
says = "CHECK lef FAIL"
needs = ["$handoff/work/attock_pic.def"]

# slow model, with the clock-to-output of m_axis_tvalid 20% late
[[fault]]
name = "r112_model_arc_late"
build = "python3 build/r112/tree/handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib m_axis_tvalid --related clk --factor 1.2"
command = """make -C build/r112/tree HANDOFF_CORNERS=slow_1p08V_125C MODEL_CHECKS=build/handoff/models_fault \
    -o build/handoff/attock_pic_slow_1p08V_125C.lib -o build/handoff/attock_pic.v \
    -o build/handoff/attock_pic_slow_1p08V_125C.spef -o build/handoff/attock_pic_func.sdc \
    -o build/handoff/attock_pic_shift_slow_1p08V_125C.lib -o build/handoff/attock_pic_shift_views.sdc check-models"""
says = "models: slow_1p08V_125C: FAIL"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
release = true

# slow shift model, with the clock-to-output of chains 0 to 6 20% late
[[fault]]
name = "r112_shift_model_arc_late"
build = "python3 build/r112/tree/handoff/alter_view.py arc $handoff/attock_pic_shift_slow_1p08V_125C.lib scan_out --related clk --factor 1.2"
command = """make -C build/r112/tree HANDOFF_CORNERS=slow_1p08V_125C MODEL_CHECKS=build/handoff/models_shift_fault \
    -o build/handoff/attock_pic_shift_slow_1p08V_125C.lib -o build/handoff/attock_pic_slow_1p08V_125C.lib \
    -o build/handoff/attock_pic.v -o build/handoff/attock_pic_slow_1p08V_125C.spef -o build/handoff/attock_pic_func.sdc \
    -o build/handoff/attock_pic_shift_views.sdc check-models"""
says = "models: shift_slow_1p08V_125C: FAIL"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
release = true

# row, with the ring outputs of the slow model 20% late while the netlists stay as routed
[[fault]]
name = "r112_row_model_late"
build = "python3 build/r112/tree/handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib ring_out_data --related ring_in_clk --factor 1.2"
command = """make -C build/r112/tree HANDOFF_CORNERS=slow_1p08V_125C ROW_RESULTS=build/handoff/row_fault \
    -o build/handoff/attock_row.v -o build/handoff/attock_pic_slow_1p08V_125C.lib -o build/handoff/attock_pic.v \
    -o build/handoff/attock_pic_slow_1p08V_125C.spef row-timing"""
says = "the models and the netlists disagree on the ring"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]

# row in shift, with the late scan outputs in the slow shift model while the netlists stay as routed
[[fault]]
name = "r112_row_shift_model_late"
build = "python3 build/r112/tree/handoff/alter_view.py arc $handoff/attock_pic_shift_slow_1p08V_125C.lib scan_out --related clk --factor 1.2"
command = """make -C build/r112/tree HANDOFF_CORNERS=slow_1p08V_125C ROW_SHIFT_RESULTS=build/handoff/row_shift_fault \
    -o build/handoff/attock_row.v -o build/handoff/attock_pic_shift_slow_1p08V_125C.lib -o build/handoff/attock_pic.v \
    -o build/handoff/attock_pic_slow_1p08V_125C.spef -o build/handoff/logs/model_shift_slow_1p08V_125C.log \
    row-timing-shift"""
says = "the models and the netlists disagree on the scan ports"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]

# slow model with power, with its leakage set to 1 W
[[fault]]
name = "r112_model_leakage_wrong"
build = "sed -i 's/cell_leakage_power : [0-9.e+-]*;/cell_leakage_power : 1.0;/' $handoff/power/attock_pic_slow_1p08V_125C.lib"
command = """make -C build/r112/tree HANDOFF_CORNERS=slow_1p08V_125C -o build/handoff/attock_pic_slow_1p08V_125C.lib \
    -o build/handoff/power/attock_pic_slow_1p08V_125C.lib -o build/handoff/power/analysis/slow_1p08V_125C/groups.json \
    -o build/power/final/load/groups.json check-model-power"""
says = "CHECK model-power FAIL"
needs = ["$handoff/power/analysis/slow_1p08V_125C/instances.rpt", "build/r112/power/final/load/instances.rpt"]
