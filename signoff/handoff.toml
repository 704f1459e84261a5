# Hand-off views held to the ones rebuilt from the layout, and faults of the hand-off checks

# hand-off folder of make handoff (HANDOFF)
[vars]
handoff = "build/handoff"

# release views in views/, copied by make views
[[rebuilt]]
committed = "views/attock_pic.lef"
built = "$handoff/attock_pic.lef"

[[rebuilt]]
committed = "views/attock_pic_*.lib"
built = "$handoff/attock_pic_*.lib"

# Each fault damages a built view in the copy and runs the check on it. Every built prerequisite
# is passed to make with -o, and the results go to a folder of their own, so that nothing is
# rebuilt and no earlier pass stands in for the check.

# abstract, with one east ring pin moved 0.42 um off its west partner and off the layout
[[fault]]
name = "abstract_pin_moved"
build = "python3 handoff/alter_view.py pin $handoff/attock_pic.lef 'ring_out_data[1]' --dy 0.42"
command = "make HANDOFF=$handoff -o $handoff/attock_pic.lef -o $handoff/work/attock_pic.def check-lef"
says = "CHECK lef FAIL"
needs = ["$handoff/work/attock_pic.def"]

# slow model, with the clock-to-output of m_axis_tvalid 20% late
[[fault]]
name = "model_arc_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib m_axis_tvalid --related clk --factor 1.2"
command = """make HANDOFF=$handoff HANDOFF_CORNERS=slow_1p08V_125C MODEL_CHECKS=$handoff/models_fault \
    -o $handoff/attock_pic_slow_1p08V_125C.lib -o $handoff/attock_pic.v -o $handoff/attock_pic_slow_1p08V_125C.spef \
    -o $handoff/attock_pic_func.sdc check-models"""
says = "models: slow_1p08V_125C: FAIL"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
release = true

# row, with the ring outputs of the slow model 20% late while the netlists stay as routed
[[fault]]
name = "row_model_late"
build = "python3 handoff/alter_view.py arc $handoff/attock_pic_slow_1p08V_125C.lib ring_out_data --related ring_in_clk --factor 1.2"
command = """make HANDOFF=$handoff HANDOFF_CORNERS=slow_1p08V_125C ROW_RESULTS=$handoff/row_fault \
    -o $handoff/attock_row.v -o $handoff/attock_pic_slow_1p08V_125C.lib -o $handoff/attock_pic.v \
    -o $handoff/attock_pic_slow_1p08V_125C.spef row-timing"""
says = "the models and the netlists disagree on the ring"
needs = ["$handoff/attock_pic.v", "$handoff/attock_pic_slow_1p08V_125C.spef"]
